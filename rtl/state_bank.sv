// Per-subcarrier state: eight single-port banks, read in c1 and written back in c18.
// Slot index lives in bank index[10:8] at row index[7:0]. A write-back that meets
// a read on the same bank waits one cycle. The c18 registers hold it, because
// the next bin reaches c18 at least 4 cycles later. After a core reset every row of
// every bank is written with the initial word, all banks in parallel.
module state_bank
  import echo_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  word_clock,
  input  logic                  valid_c1,
  input  logic [INDEX_BITS-1:0] index_c1,
  input  logic [BANK_BITS-1:0]  bank_c2,
  input  logic                  valid_c18,
  input  logic [INDEX_BITS-1:0] index_c18,
  input  state_word_t           write_word_c18,
  input  logic                  init_write,
  input  logic [7:0]            init_row,
  output state_word_t           word_c3
);

  logic [BANK_BITS-1:0] read_bank;
  logic [BANK_BITS-1:0] write_bank;
  logic                 write_request;
  logic                 write_conflict;
  logic                 write_now;
  logic                 write_held;

  assign read_bank = index_c1[10:8];
  assign write_bank = index_c18[10:8];

  // write-back arbitration, the read goes first
  assign write_request = valid_c18 | write_held;
  assign write_conflict = write_request & valid_c1 & (read_bank == write_bank);
  assign write_now = write_request & ~write_conflict;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_held <= 1'b0;
    end else begin
      write_held <= write_conflict;
    end
  end

  // banks
  logic [WORD_BITS-1:0]                write_data;
  logic [BANKS-1:0][WORD_BITS-1:0]     read_data;

  assign write_data = init_write ? STATE_WORD_INIT : write_word_c18;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic       read;
    logic       write;
    logic [7:0] address;

    assign read = valid_c1 & (read_bank == BANK_BITS'(bank));
    assign write = init_write | (write_now & (write_bank == BANK_BITS'(bank)));

    always_comb begin
      if (read) begin
        address = index_c1[7:0];
      end else if (init_write) begin
        address = init_row;
      end else begin
        address = index_c18[7:0];
      end
    end

    state_sram u_sram (
      .clk        (core_clk),
      .enable     (read | write),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );
  end

  // read mux
  state_word_t read_word_c2;

  assign read_word_c2 = read_data[bank_c2];

  always_ff @(posedge word_clock) begin
    word_c3 <= read_word_c2;
  end

endmodule
