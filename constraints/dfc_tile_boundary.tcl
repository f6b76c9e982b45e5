# tile boundary budgets at SS, in ps and fF
# Inputs get the largest transition that the cluster may deliver, outputs the
# largest load that the cluster may hang on them. The tile SDCs close the tile
# at these figures, and the tile's Liberty views carry them as pin limits.
# The clock pin is the cluster tree's and has no budget here.

# group direction ports budget
set tile_boundary {
    token_in      input  {tok_in_valid tok_in_data[*]}                 250
    credit        input  {tok_out_credit}                              250
    configuration input  {cfg_valid cfg_kind cfg_index[*] cfg_data[*]} 250
    reset         input  {rst_n}                                       250
    scan          input  {scan_en scan_in[*]}                          250
    token_out     output {tok_out_valid tok_out_data[*]}               45
    scan          output {scan_out[*]}                                 45
}

# fastest input edge, for hold
set tile_boundary_min_transition 5
