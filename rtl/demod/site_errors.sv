// Site error path and block report

module site_errors (
  input  logic        clk_sym,
  input  logic        rst_sym,
  input  logic        rst_global,
  input  logic        clk_adp,
  input  logic        rst_adp,

  // Partition
  input  logic [13:0] err_data,
  input  logic [7:0]  err_index,
  input  logic        err_pilot,
  input  logic        err_lock,
  input  logic        err_valid,
  input  logic        stat_lock,
  input  logic        stat_sync,

  // Sample words written since the last clk_smp reset
  input  logic [7:0]  epoch_start,
  input  logic [8:0]  epoch_words,

  // History read of this carrier, clk_adp
  input  logic        history_read,

  // Status, {sync, lock}
  output logic [1:0]  status,

  // Error history write
  output logic        history_write,
  output logic [7:0]  history_address,
  output logic [15:0] history_data,

  // Block report to the engine
  output logic        block_valid,
  output logic [7:0]  block_index,
  output logic        block_pilot,
  output logic        block_lock,

  // Epoch of the block whose history the engine reads
  output logic [7:0]  block_epoch_start,
  output logic [8:0]  block_epoch_words
);

  // Register the errors, which write the history at the next edge
  always_ff @(posedge clk_sym) begin
    if (rst_sym) begin
      history_write <= 1'b0;
      status <= '0;
    end else begin
      history_write <= err_valid;
      status <= {stat_sync, stat_lock};
    end
  end

  always_ff @(posedge clk_sym) begin
    history_address <= err_index;
    history_data <= {err_lock, err_pilot, err_data};
  end

  // Keep the even error of the block
  logic       even_valid;
  logic [6:0] even_word;
  logic       even_pilot;
  logic       even_lock;
  logic       block_done;

  always_ff @(posedge clk_sym) begin
    if (rst_sym) begin
      even_valid <= 1'b0;
    end else if (history_write) begin
      even_valid <= !history_address[0];
    end
  end

  always_ff @(posedge clk_sym) begin
    if (history_write && !history_address[0]) begin
      even_word <= history_address[7:1];
      even_pilot <= history_data[14];
      even_lock <= history_data[15];
    end
  end

  assign block_done = history_write && history_address[0] && even_valid && even_word == history_address[7:1];

  // Hold the finished block and flip the report toggle
  // The toggle is reset by rst_n alone, so that a clk_sym reset of the
  // carrier never makes a report that the engine would see as a new block.
  logic       report_toggle;
  logic [6:0] report_word;
  logic       report_pilot;
  logic       report_lock;

  always_ff @(posedge clk_sym) begin
    if (rst_global) begin
      report_toggle <= 1'b0;
    end else if (block_done) begin
      report_toggle <= !report_toggle;
    end
  end

  always_ff @(posedge clk_sym) begin
    if (block_done) begin
      report_word <= history_address[7:1];
      report_pilot <= even_pilot && history_data[14];
      report_lock <= even_lock && history_data[15];
    end
  end

  // Turn each toggle into one clk_adp pulse
  // Blocks finish at most once a clk_adp period, and the report registers
  // hold for two clk_sym cycles, so every toggle is sampled exactly once.
  logic       report_seen;
  logic       report_new;
  logic [7:0] report_distance;
  logic       report_current;
  logic [6:0] block_word;

  assign report_new = report_toggle != report_seen;

  // Pass on only blocks whose sample words were written since the last clk_smp reset
  // Symbols that the carrier loop held over a reset leave after it with words
  // of the old epoch, which the new one may already have overwritten.
  assign report_distance = {report_word, 1'b1} - epoch_start;
  assign report_current = {1'b0, report_distance} < epoch_words;

  always_ff @(posedge clk_adp) begin
    if (rst_adp) begin
      report_seen <= 1'b0;
      block_valid <= 1'b0;
    end else begin
      report_seen <= report_toggle;
      block_valid <= report_new && report_current;
    end
  end

  always_ff @(posedge clk_adp) begin
    if (report_new) begin
      block_word <= report_word;
      block_pilot <= report_pilot;
      block_lock <= report_lock;
    end
  end

  assign block_index = {block_word, 1'b0};

  // Keep the epoch against which each reported block was judged
  // The engine takes a block in the cycle of its report and reads from the
  // next, so every read of an update is judged against its block's epoch even
  // when a clk_smp reset starts a new one during the reads. A report in that
  // next cycle may load again, since a reset in between would leave no block
  // to report. Reports during this carrier's reads, which the engine cannot
  // take, leave the epoch as it is.
  always_ff @(posedge clk_adp) begin
    if (report_new && report_current && !history_read) begin
      block_epoch_start <= epoch_start;
      block_epoch_words <= epoch_words;
    end
  end

endmodule
