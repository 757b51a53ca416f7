# The long nets get their layers before placement repair buffers them, so
# that the buffers take the same layers over.
if {[info exists ::env(TOP_LONG_NETS)]} {
    source $::env(TOP_LONG_NETS)
}
