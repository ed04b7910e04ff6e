# ============================================================================
# status_drop.registers: RTL registers held by patched spare flops
# ============================================================================

# flop                              register
spare_c18_flop1                     u_ring.packet_dropped
