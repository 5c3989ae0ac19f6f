// Site sample path

module site_samples (
  input  logic        clk,
  input  logic        rst_global,
  input  logic        rst,

  // North port
  input  logic [15:0] north_data,
  input  logic        north_valid,

  // Partition
  output logic        partition_rst,
  output logic [15:0] smp_data,
  output logic        smp_valid,
  output logic [7:0]  smp_index,

  // Sample history write
  output logic        history_write,
  output logic [7:0]  history_address,
  output logic [31:0] history_data,

  // Words written since the last reset
  output logic [7:0]  epoch_start,
  output logic [8:0]  epoch_words
);

  // Register the north port
  logic [15:0] port_data;
  logic        port_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= north_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= north_data;
  end

  // Count samples into words, two to a word
  logic [7:0]  word_address;
  logic [7:0]  block_address;
  logic        odd_sample;
  logic [15:0] even_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      odd_sample <= 1'b0;
      smp_valid <= 1'b0;
      history_write <= 1'b0;
    end else begin
      smp_valid <= port_valid;
      history_write <= port_valid && odd_sample;
      if (port_valid) begin
        odd_sample <= !odd_sample;
      end
    end
  end

  // Start each epoch at the next whole block
  // A carrier reset keeps the word address, so that the symbols that the
  // carrier loop holds over it keep their own history words.
  assign block_address = {word_address[7:1] + 7'(word_address[0]), 1'b0};

  always_ff @(posedge clk) begin
    if (rst_global) begin
      word_address <= '0;
      epoch_start <= '0;
    end else if (rst) begin
      word_address <= block_address;
      epoch_start <= block_address;
    end else if (port_valid && odd_sample) begin
      word_address <= word_address + 8'd1;
    end
  end

  // Count the words written in the epoch, up to the whole history
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_words <= '0;
    end else if (history_write && !epoch_words[8]) begin
      epoch_words <= epoch_words + 9'd1;
    end
  end

  // Pass each sample on with its word address
  always_ff @(posedge clk) begin
    smp_data <= port_data;
    smp_index <= word_address;
    partition_rst <= rst;
  end

  // Pair the samples for the history word
  always_ff @(posedge clk) begin
    if (port_valid && !odd_sample) begin
      even_sample <= port_data;
    end
    if (port_valid && odd_sample) begin
      history_address <= word_address;
      history_data <= {port_data, even_sample};
    end
  end

endmodule
