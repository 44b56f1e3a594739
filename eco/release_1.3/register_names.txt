# Spare flops that the change takes, and the RTL registers that they hold
spare_c09_sdfhx1_0  u_csr_bank.reset_seen_read$_DFFE_PP_
