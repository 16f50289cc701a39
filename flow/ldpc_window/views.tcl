# ldpc_window views for the top

# Every layer up to M6 is blocked over the whole abstract, so the top routes over the
# partition on M7 alone and reaches the signal pins at the north edge and the supply pins on
# the M6 straps.
set design ldpc_window
set block_lefs {}
set block_liberty {}
source flow/common/views.tcl
