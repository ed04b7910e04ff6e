# ============================================================================
# status_drop.plan: metal patch of R12 for STATUS bit 4 and ID
# ============================================================================

# Each row connects one pin to one net. A net that R12 lacks is created.
# Rows name R12's final netlist, and the spare check reads the same rows.

# instance                          pin   net

# ----------------------------------------------------------------------------
# Clear term, cluster c13
# ----------------------------------------------------------------------------

spare_c13_nand1                     A     _13783_
spare_c13_nand1                     B     _15553_
spare_c13_nand1                     Y     eco_clear_n
spare_c13_nor1                      A     _14735_
spare_c13_nor1                      B     eco_clear_n
spare_c13_nor1                      Y     eco_clear

# ----------------------------------------------------------------------------
# Packet-dropped flag, cluster c18
# ----------------------------------------------------------------------------

spare_c18_nor1                      A     eco_dropped_n
spare_c18_nor1                      B     eco_clear
spare_c18_nor1                      Y     eco_hold
spare_c18_aoi1                      A1    _13050_
spare_c18_aoi1                      A2    _15469_
spare_c18_aoi1                      B     eco_hold
spare_c18_aoi1                      Y     eco_next_n
spare_c18_nor2                      A     net5369
spare_c18_nor2                      B     eco_next_n
spare_c18_nor2                      Y     eco_next
spare_c18_flop1                     D     eco_next
spare_c18_flop1                     CLK   clknet_leaf_17_ring_clk
spare_c18_flop1                     SE    net3741
spare_c18_flop1                     SI    _00533_
spare_c18_flop1                     QN    eco_dropped_n

# ----------------------------------------------------------------------------
# Scan chain 7 through the new flop
# ----------------------------------------------------------------------------

u_ring.ring_out_data[6]$_DFF_P_     SI    eco_dropped_n

# ----------------------------------------------------------------------------
# STATUS bit 4 read, cluster c13
# ----------------------------------------------------------------------------

spare_c13_nand2                     A     _13052_
spare_c13_nand2                     B     _14734_
spare_c13_nand2                     Y     eco_status_read_n
spare_c13_oai1                      A1    eco_status_read_n
spare_c13_oai1                      A2    eco_dropped_n
spare_c13_oai1                      B     _14968_
spare_c13_oai1                      Y     eco_read_data4
u_ring.ring_out_data[4]$_DFF_P_     D     eco_read_data4

# ----------------------------------------------------------------------------
# ID bit 0 read, cluster c44
# ----------------------------------------------------------------------------

spare_c44_oai1                      A1    _13051_
spare_c44_oai1                      A2    _14741_
spare_c44_oai1                      B     _14785_
spare_c44_oai1                      Y     eco_read_data0
u_ring.ring_out_data[0]$_DFF_P_     D     eco_read_data0
