# Registers of the AXI slave whose next state release 1.4's ECO changes
u_axi_slave.aw_held
u_axi_slave.w_held
u_axi_slave.write_busy
u_axi_slave.write_request
u_axi_slave.read_busy
u_axi_slave.read_request
u_axi_slave.coef_select[0]
u_axi_slave.coef_select[1]
u_axi_slave.coef_select[2]
u_axi_slave.coef_select[3]
u_axi_slave.coef_select[4]
u_axi_slave.coef_select[5]
u_axi_slave.coef_select[6]
u_axi_slave.coef_select[7]
u_axi_slave.coef_select[8]
u_axi_slave.coef_select[9]
u_axi_slave.coef_select[10]
u_axi_slave.coef_select[11]
u_axi_slave.coef_select[12]
u_axi_slave.coef_select[13]
u_axi_slave.s_axi_bvalid
u_axi_slave.s_axi_bresp[0]
u_axi_slave.s_axi_bresp[1]
