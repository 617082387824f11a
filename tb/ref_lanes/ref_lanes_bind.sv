// Reference lane checker in the core
//
// A sign-off bench may not reach inside the design, so this bind stays out of the testbench's
// own file list and is added to it for runs on the RTL. The netlists are flat and have no
// medll_core to bind to.
bind medll_core ref_lanes_check u_ref_lanes_check (
  .clk               (clk_g0),
  .rst_n             (core_rst_n),
  .bist_active       (datapath_hold || (|sram_bist_en[4:0])),
  .lane_enable       ({u_ref_mem4.enable, u_ref_mem3.enable, u_ref_mem2.enable,
                       u_ref_mem1.enable, u_ref_mem0.enable}),
  .lane_write_enable ({u_ref_mem4.write_enable, u_ref_mem3.write_enable, u_ref_mem2.write_enable,
                       u_ref_mem1.write_enable, u_ref_mem0.write_enable}),
  .lane_address      ({u_ref_mem4.address, u_ref_mem3.address, u_ref_mem2.address,
                       u_ref_mem1.address, u_ref_mem0.address}),
  .lane_write_data   ({u_ref_mem4.write_data, u_ref_mem3.write_data, u_ref_mem2.write_data,
                       u_ref_mem1.write_data, u_ref_mem0.write_data}),
  .entry_address     (ref_wr_addr),
  .entry_data        (ref_wr_data),
  .report            ($root.medll_tb.ref_lanes_report),
  .writes_expected   ($root.medll_tb.ref_writes_expected)
);
