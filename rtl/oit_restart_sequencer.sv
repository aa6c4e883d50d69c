// Frame restart sequencer
module oit_restart_sequencer (
  input  logic clk,
  input  logic rst_n,
  input  logic restart_request,
  input  logic idle,
  input  logic flushing,
  output logic restarting,
  output logic alloc_hold,
  output logic cfg_idx_clear,
  output logic alloc_restart,
  output logic fragments_clear
);

  // A grant decided as alloc_hold rises passes the hold register, the grant register, the top port
  // stage, the corridor and the bank input register before it is in the bank's index FIFO: 5 cycles,
  // 6 with the FIFO write. Send cfg_idx_clear after 8.
  localparam int CLEAR_STEP = 8;

  // cfg_idx_clear reaches a bank's input register 3 cycles after it leaves here, and the bank's last
  // old idx_req is back at the counter 5 cycles after that at most. The bank waits 16 cycles after
  // cfg_idx_clear before it requests again, so its first new request reaches the counter 21 cycles
  // after cfg_idx_clear or later. Clear the request counts 10 cycles after cfg_idx_clear, inside that window.
  localparam int RESTART_STEP = CLEAR_STEP + 10;

  // Release the hold once the banks' re-request gap has passed.
  localparam int RELEASE_STEP = CLEAR_STEP + 24;

  logic [5:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restarting <= 1'b0;
      alloc_hold <= 1'b0;
      cfg_idx_clear <= 1'b0;
      alloc_restart <= 1'b0;
      fragments_clear <= 1'b0;
      step <= '0;
    end else begin
      cfg_idx_clear <= 1'b0;
      alloc_restart <= 1'b0;
      fragments_clear <= 1'b0;
      if (!restarting) begin
        if (restart_request && idle && !flushing) begin
          restarting <= 1'b1;
          alloc_hold <= 1'b1;
          step <= '0;

          // Clear the fragment count as the restart starts. The stream gate closes one cycle later, and a
          // beat accepted before it closes must stay counted.
          fragments_clear <= 1'b1;
        end
      end else begin
        step <= step + 1'b1;
        if (step == 6'(CLEAR_STEP)) begin
          cfg_idx_clear <= 1'b1;
        end
        if (step == 6'(RESTART_STEP)) begin
          alloc_restart <= 1'b1;
        end
        if (step == 6'(RELEASE_STEP)) begin
          restarting <= 1'b0;
          alloc_hold <= 1'b0;
        end
      end
    end
  end

endmodule
