# ===========================================================================
# loop_multicycle.sdc : function constraints with a multicycle on the loop
# ===========================================================================

source constraints/pns_segmenter.func.sdc

# Bad case for the loop check: the forwarded variance is given two cycles,
# which the one-cycle update loop must never carry.
set loop_variance [get_pins u_noise_tracker/loop_variance*/D]
set_multicycle_path 2 -setup -to $loop_variance
set_multicycle_path 1 -hold  -to $loop_variance
