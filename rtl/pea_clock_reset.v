// Control clock, reset synchronizers and test-mode bypasses
// The control clock is clk passed by an ICG in every other cycle. The divide-by-two toggle behind the
// ICG has no reset and runs free, so the control clock runs whatever ctrl_phase does. While the control
// domain is in reset a transition of ctrl_phase realigns the toggle to it, and afterwards any
// disagreement with ctrl_phase is reported as a phase error.
module pea_clock_reset (
  input  wire clk,
  input  wire ctrl_phase,
  input  wire rst_n,
  input  wire s_axi_aresetn,
  input  wire test_mode,
  output wire clk_ctrl,
  output wire ctrl_edge,
  output wire core_rst,
  output wire ctrl_rst,
  output wire phase_error_flag
);

  // Reset synchronizers
  wire core_rst_n_sync;
  wire ctrl_rst_n_sync;

  pea_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n_sync)
  );

  pea_sync u_ctrl_sync (
    .clk (clk),
    .d   (s_axi_aresetn),
    .q   (ctrl_rst_n_sync)
  );

  wire ctrl_request = ~ctrl_rst_n_sync;

  // Divide-by-two toggle
  // Only a transition of ctrl_phase realigns the toggle, so a port held static during reset leaves the
  // control clock at half rate in a phase of its own. The request is used as soon as it is synchronized,
  // not only once ctrl_rst is set, because ctrl_rst is clocked by clk_ctrl.
  reg ctrl_toggle;
  reg ctrl_phase_q;
  reg ctrl_rst_q;

  wire divider_align = ctrl_request | ctrl_rst_q;
  wire phase_moved = ctrl_phase ^ ctrl_phase_q;

  always @(posedge clk) begin
    ctrl_phase_q <= ctrl_phase;
  end

  // A realignment can only hold the toggle low for a cycle, never high for two, so control edges stay
  // at least 2 ns apart. Testing ctrl_toggle in an if also takes four-state simulation out of an
  // unknown power-up value.
  always @(posedge clk) begin
    if (ctrl_toggle)
      ctrl_toggle <= 1'b0;
    else if (divider_align & phase_moved)
      ctrl_toggle <= ~ctrl_phase;
    else
      ctrl_toggle <= 1'b1;
  end

  pea_clock_gate u_ctrl_gate (
    .clk       (clk),
    .enable    (ctrl_toggle),
    .test_mode (test_mode),
    .gclk      (clk_ctrl)
  );

  // Control reset stretch
  // Both flops run on clk_ctrl, so ctrl_rst changes only at control edges and covers at least two of
  // them. The AXI slave masks its handshakes with it, which keeps those port paths on clk_ctrl.
  reg ctrl_stretch;

  always @(posedge clk_ctrl) begin
    ctrl_stretch <= ctrl_request;
    ctrl_rst_q <= ctrl_request | ctrl_stretch;
  end

  // Phase check
  reg phase_error_q;

  always @(posedge clk) begin
    if (divider_align)
      phase_error_q <= 1'b0;
    else
      phase_error_q <= (phase_error_q & ~ctrl_toggle) | (ctrl_phase ^ ctrl_toggle);
  end

  // Outputs and test-mode bypasses
  assign ctrl_edge = ctrl_toggle | test_mode;
  assign core_rst = test_mode ? ~rst_n : ~core_rst_n_sync;
  assign ctrl_rst = test_mode ? ~s_axi_aresetn : ctrl_rst_q;
  assign phase_error_flag = phase_error_q;

endmodule
