# Global-route layers and reserve

# Take the kit's layers and reserve
source $::env(FASTROUTE_TCL)

# Lower the reserve on M4 to M7
# The kit reserves a quarter of every layer. Cell pins are reached on M1 to M3, so the reserve
# stays there, but M4 to M7 carry the band's long straight runs and the LDPC pins, which need
# little room for detours. With the stock reserve, 185 to 322 gcells overflowed at the west pin
# edge, where the 1,040 LDPC pins take most of M4 and M6 (R7, R8). The placer does not read this
# file, so it keeps the kit's reserve.
foreach layer {M4 M5 M6 M7} {
  set_global_routing_layer_adjustment $layer 0.10
}
