# Routed netlist, GDS and DEF of release 1.1, from run 11 at commit 5278ba2
d008aee5c5436bf15c1596586cdac8c7a21236ca76b447e39fdafe1374ac7c4f  dpd_actuator.v
83f4bfb26e3475f311b0c26906939c89e88ec74c6fcbc1aa7dffaf764bc8b55a  dpd_actuator.gds
b29395aeb9c4cd027c3cb1b6493dc47a38e2418f810a57005a31c19acd3a1d94  dpd_actuator.def
