// Aging engine probe for the aging_hit_window run, included into kluang_ifc_tb

  assign aging_read_grant = dut.u_flow_table.u_aging.rd_grant;
  assign aging_lock = dut.u_flow_table.u_aging.lock;
  assign aging_write_grant = dut.u_flow_table.u_aging.wr_grant;
  assign aging_way = dut.u_flow_table.u_aging.way;
  assign aging_set = dut.u_flow_table.u_aging.set;
