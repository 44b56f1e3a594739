# Spare cells of release 1.2 that take the release 1.3 change
#
# One row a gate or flop: the signal that it makes, its cluster, the spare
# instance and its pins with their nets. Nets named m13_* are new, the
# others are nets of the release 1.2 layout, and @INSTANCE/PIN names the
# net that is on that pin before the change. Every input pin listed was
# held by its cluster's tie cell, and gives that tie up. The last two rows
# move the D pins of the two status flags onto their new next state.
#
# Nets of the release 1.2 layout that the change reads, by function:
#   net1050           inverted reset of the register bank
#   eco_net__06685_   read performed (active and not a write)
#   _06698_           address is STATUS
#   _06693_           RESET_SEEN
#   _37164_           inverted old next state of RESET_SEEN
#   _00079_           inverted address bit 5
#   eco_net__06431_   address bit 4
#   eco_net__06432_   address bit 5
#   eco_net__06701_   address bits 3 and 2 both set
#   _37106_           address in table space
#   eco_net__06690_   address bits 15 to 6 all clear
#   _37167_           a dropped table write, one of the causes that a write
#                     sets WRITE_ERROR with
#
# Read-seen flag: set by a STATUS read, cleared by the dp_clk reset. The
# OAI22 serves as a NAND2, with A2 and B2 left on the tie.
reset_seen_read        c09  spare_c09_sdfhx1_0   D=m13_reset_seen_read_next
reset_seen_read_next   c09  spare_c09_aoi22x1_0  A1=net1050 A2=net1050 B1=@spare_c09_sdfhx1_0/QN B2=m13_status_read_n Y=m13_reset_seen_read_next
status_read_n          c09  spare_c09_oai22x1_0  A1=eco_net__06685_ B1=_06698_ Y=m13_status_read_n
#
# RESET_SEEN: the old next state, or held while no read has been seen
reset_seen_keep_n      c09  spare_c09_nand2x1_0  A=_06693_ B=@spare_c09_sdfhx1_0/QN Y=m13_reset_seen_keep_n
reset_seen_next        c09  spare_c09_nand2x1_1  A=_37164_ B=m13_reset_seen_keep_n Y=m13_reset_seen_next
#
# Unnamed address: outside table space, and outside page 0 or in its holes
# (0x000C, 0x0030 to 0x003C)
band_bits_equal        c08  spare_c08_xor2x1_0   A=_00079_ B=eco_net__06431_ Y=m13_band_bits_equal
page_hole_n            c08  spare_c08_oai22x1_0  A1=eco_net__06432_ A2=eco_net__06701_ B1=m13_band_bits_equal B2=m13_band_bits_equal Y=m13_page_hole_n
unnamed                c08  spare_c08_aoi22x1_0  A1=_37106_ A2=_37106_ B1=eco_net__06690_ B2=m13_page_hole_n Y=m13_unnamed
#
# WRITE_ERROR: an unnamed address joins the causes that a write sets it
# with, so the flag keeps its own reset and clear
error_cause_n          c08  spare_c08_nor2x1_0   A=_37167_ B=m13_unnamed Y=m13_error_cause_n
error_cause            c08  spare_c08_invx2_0    A=m13_error_cause_n Y=m13_error_cause
#
# Cells of the release 1.2 layout on new nets
reset_seen             -    u_csr_bank.reset_seen$_DFFE_PP_   D=m13_reset_seen_next
write_error_cause      -    _63848_                           C=m13_error_cause
