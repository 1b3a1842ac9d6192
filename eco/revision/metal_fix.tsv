# Revision field of release 1.3, made of spare cells of release 1.2
# The first nor gate reads 1.2's own address-0 decode (_009281_, low for CAPABILITY) and read
# handshake (net14044, low when a read is taken), so its output is high on a taken read of
# CAPABILITY. The handshake is taken from net14044 rather than _015512_, its first copy, which
# already drives the kit's limit of 8 pins. For each bit that reads 1, a nor gate and an
# inverter OR it into the read-data register's data input.
# A register's data input names the 1.2 net it leaves, which the stage checks.
# cell	pin	net	net before
spare_c084_nor2_2	A	net14044
spare_c084_nor2_2	B	_009281_
spare_c084_nor2_2	Y	revision_capability_read
spare_c084_nor2_1	A	_015523_
spare_c084_nor2_1	B	revision_capability_read
spare_c084_nor2_1	Y	revision_field_4_n
spare_c084_inv_1	A	revision_field_4_n
spare_c084_inv_1	Y	revision_read_value_4
u_regs.read_value\[4\]$_DFFE_PP_	D	revision_read_value_4	_015523_
spare_c084_nor2_0	A	_015526_
spare_c084_nor2_0	B	revision_capability_read
spare_c084_nor2_0	Y	revision_field_5_n
spare_c084_inv_0	A	revision_field_5_n
spare_c084_inv_0	Y	revision_read_value_5
u_regs.read_value\[5\]$_DFFE_PP_	D	revision_read_value_5	_015526_
