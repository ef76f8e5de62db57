wire [23:0] ring_count_0 = dut.u_ring_ctrl.sample_count0;
wire [23:0] ring_count_1 = dut.u_ring_ctrl.sample_count1;
wire [23:0] ring_count_2 = dut.u_ring_ctrl.sample_count2;
wire [23:0] ring_count_3 = dut.u_ring_ctrl.sample_count3;

task automatic report_probes();
endtask

// Five of the RTL's assertions have no reset term and can fail in reset from a random start, so the
// assertions wait for the end of the first reset.
initial begin
  $assertoff;
  @(posedge rst_n);
  $asserton;
end
