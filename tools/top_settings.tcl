# repair prices of the layout tool at the top
# The top's channel is about a third full, so repair may spend area on
# period well beyond the tool's default price, and it keeps closing the
# ends within reach where the crossbar loops stay missed.
set_opt_config -area_per_period 20 -close_reachable 1

# Nets over the banks get no cures against switching neighbours. No limit
# asks for them, and at global route they took 31,695 buffers on 19,219
# nets, with the crossbar loops 750 ps worse.
set_signoff_parts -noise_cures 0

# The tree builder spends skew on data paths unless a limit bounds it. The
# port registers must stay within 42.5 ps of their mean clock arrival, so
# the tree is held to 30 ps. A bound of 20 ps made the routed top's tree
# 109 ps deeper (insertion 788 ps, skew across the hierarchy 145 ps) and
# brought hold misses at the core-port inputs. Set before the clock tree
# step reads it.
if {[info exists ::env(CTS_BUF_LIST)]} {
    set ::env(CTS_ARGS) [list -max_skew 30 -buf_list $::env(CTS_BUF_LIST)]
}
