module reset_synchronizer (
  input  logic clk,
  input  logic reset_pin_n,
  input  logic scan_mode,
  output logic reset_sync_n
);

  logic stage_n;
  logic synced_n;

  // the pin is sampled without an asynchronous reset, so assertion and release both follow the clock
  always_ff @(posedge clk) begin
    stage_n <= reset_pin_n;
    synced_n <= stage_n;
  end

  // scan shift and capture take the reset straight from the pin
  assign reset_sync_n = scan_mode ? reset_pin_n : synced_n;

endmodule
