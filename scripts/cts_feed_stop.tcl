# Show the clock-tree script's stop on an SRAM that no feed within its aim
# serves: run the tree script with its leaf builder given no reach, so that
# an SRAM whose nearby nets all miss the aim ends the stage with an error
# that names the SRAM, its best feed and that feed's estimate. Run on the
# derivative's first-pass placement (runs/sswd42_closure.rst).
set feed_chain_reach 0
set feed_chain_cells {}
source flow/cts.tcl
