// Seed table port

module seed_port (
  input  logic        clk,
  input  logic        rst,

  // Bank select and posted words from clk_cfg
  input  logic        seed_bank_cfg,
  input  logic [1:0]  seed_request,
  input  logic [1:0]  seed_slot_bank,
  input  logic [15:0] seed_slot_address,
  input  logic [63:0] seed_slot_data,
  output logic [1:0]  seed_done,

  // Engine side
  output logic        seed_bank,
  input  logic        seed_read,
  input  logic        seed_read_bank,
  input  logic [7:0]  seed_address,
  output logic [31:0] seed_data,

  // Table controls, bank 0 in the low bits
  output logic [1:0]  table_enable,
  output logic [1:0]  table_write,
  output logic [15:0] table_address,
  output logic [31:0] table_write_data,
  input  logic [63:0] table_read_data
);

  // Synchronize the bank select and the slot toggles
  logic [1:0] request_sync;

  sync_bit u_sync_bank (
    .clk (clk),
    .rst (rst),
    .d   (seed_bank_cfg),
    .q   (seed_bank)
  );

  for (genvar s = 0; s < 2; s++) begin : g_slot
    sync_bit u_sync_slot (
      .clk (clk),
      .rst (rst),
      .d   (seed_request[s]),
      .q   (request_sync[s])
    );
  end

  // Take the slots in turn into the write register
  logic        slot;
  logic        take;
  logic        pending;
  logic        write_bank;
  logic [7:0]  write_address;
  logic        write_now;

  assign take = !pending && request_sync[slot] != seed_done[slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 1'b0;
      seed_done <= '0;
      pending <= 1'b0;
    end else if (take) begin
      slot <= !slot;
      seed_done[slot] <= request_sync[slot];
      pending <= 1'b1;
    end else if (write_now) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_bank <= seed_slot_bank[slot];
      write_address <= seed_slot_address[8 * slot +: 8];
      table_write_data <= seed_slot_data[32 * slot +: 32];
    end
  end

  // Give the engine's read priority over a register write to the same bank
  assign write_now = pending && !(seed_read && seed_read_bank == write_bank);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic engine_hit;
    logic write_hit;

    assign engine_hit = seed_read && seed_read_bank == 1'(b);
    assign write_hit = write_now && write_bank == 1'(b);
    assign table_enable[b] = engine_hit || write_hit;
    assign table_write[b] = write_hit;
    assign table_address[8 * b +: 8] = engine_hit ? seed_address : write_address;
  end

  // Select the read data of the bank that was read
  logic read_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 1'b0;
    end else if (seed_read) begin
      read_bank <= seed_read_bank;
    end
  end

  assign seed_data = read_bank ? table_read_data[63:32] : table_read_data[31:0];

endmodule
