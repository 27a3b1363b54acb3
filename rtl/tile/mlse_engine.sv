// One window engine: capture, branch metrics, both recursions, LLRs and emission.
module mlse_engine
  import mlse_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic [2:0]   start_lane,
  input  logic         word_valid,
  input  logic [SAMPLE_BUS-1:0] word_data,
  input  logic         history_valid,
  input  logic [55:0]  history_data,
  input  logic [LEVEL_BUS-1:0] levels,
  output logic [LLR_BUS-1:0] lane_llr,
  output logic [17:0]  lane_own
);

  // SCHEDULE
  logic [3:0] burst;
  logic       burst_end;
  logic       fill_write;
  logic       fill_long;
  logic       fill_pending;
  logic       capture_read;
  logic [5:0] capture_index;
  logic       alpha_clear;
  logic       memory_write;
  logic       memory_write_pair;
  logic [5:0] memory_write_address;
  logic       memory_read;
  logic       memory_read_pair;
  logic [5:0] memory_read_address;
  logic       beta_clear;
  logic       reversal_write;
  logic [5:0] reversal_index;
  logic [3:0] emit_row;

  mlse_engine_control u_control (
    .clk                  (clk),
    .reset                (reset),
    .start                (start),
    .start_lane_0         (start_lane[0]),
    .start_lane_12        (start_lane[1]),
    .word_valid           (word_valid),
    .burst                (burst),
    .burst_end            (burst_end),
    .fill_write           (fill_write),
    .fill_long            (fill_long),
    .fill_pending         (fill_pending),
    .capture_read         (capture_read),
    .capture_index        (capture_index),
    .alpha_clear          (alpha_clear),
    .memory_write         (memory_write),
    .memory_write_pair    (memory_write_pair),
    .memory_write_address (memory_write_address),
    .memory_read          (memory_read),
    .memory_read_pair     (memory_read_pair),
    .memory_read_address  (memory_read_address),
    .beta_clear           (beta_clear),
    .reversal_write       (reversal_write),
    .reversal_index       (reversal_index),
    .emit_row             (emit_row)
  );

  // CAPTURE
  logic        entry_valid;
  logic [6:0]  entry_sample;
  logic [63:0] burst_write;
  logic [63:0] fill_entry;

  mlse_capture_buffer u_capture (
    .clk           (clk),
    .scan_en       (scan_en),
    .start_lane    (start_lane),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .history_valid (history_valid),
    .history_data  (history_data),
    .burst         (burst),
    .burst_end     (burst_end),
    .fill_write    (fill_write),
    .fill_long     (fill_long),
    .read_index    (capture_index),
    .read_valid    (entry_valid),
    .read_sample   (entry_sample),
    .burst_write   (burst_write),
    .fill_entry    (fill_entry)
  );

  // FORWARD
  logic [95:0]  gamma;
  logic [127:0] forward_word;

  mlse_branch_metrics u_branch_metrics (
    .clk          (clk),
    .sample_valid (entry_valid),
    .sample       (entry_sample),
    .levels       (levels),
    .gamma        (gamma)
  );

  mlse_forward_unit u_forward (
    .clk         (clk),
    .clear       (alpha_clear),
    .gamma       (gamma),
    .memory_word (forward_word)
  );

  // MEMORY
  logic [127:0] backward_word;

  mlse_window_memory u_memory (
    .clk             (clk),
    .scan_en         (scan_en),
    .write_enable    (memory_write),
    .write_pair      (memory_write_pair),
    .write_address   (memory_write_address),
    .write_word      (forward_word),
    .read_enable     (memory_read),
    .read_pair       (memory_read_pair),
    .read_address    (memory_read_address),
    .read_word       (backward_word)
  );

  // BACKWARD
  logic [31:0] beta;
  logic [11:0] llr;

  mlse_backward_unit u_backward (
    .clk   (clk),
    .clear (beta_clear),
    .gamma (backward_word[95:0]),
    .beta  (beta)
  );

  mlse_llr_unit u_llr (
    .clk   (clk),
    .alpha (backward_word[127:96]),
    .beta  (beta),
    .llr   (llr)
  );

  // EMISSION
  mlse_reversal_buffer u_reversal (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (reversal_write),
    .write_index  (reversal_index),
    .write_llr    (llr),
    .start_lane   (start_lane),
    .emit_row     (emit_row),
    .lane_llr     (lane_llr),
    .lane_own     (lane_own)
  );

  // SCHEDULE CHECKS
  mlse_tile_checks u_checks (
    .clk               (clk),
    .reset             (reset),
    .start             (start),
    .start_lane        (start_lane),
    .capture_write     (burst_write),
    .capture_fill      (fill_entry),
    .fill_pending      (fill_pending),
    .capture_read      (capture_read),
    .capture_index     (capture_index),
    .memory_write      (memory_write),
    .memory_write_pair (memory_write_pair),
    .memory_read       (memory_read),
    .memory_read_pair  (memory_read_pair),
    .reversal_write    (reversal_write),
    .reversal_index    (reversal_index),
    .emit_row          (emit_row)
  );

endmodule
