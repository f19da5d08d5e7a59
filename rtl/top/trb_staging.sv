// ============================================================================
// trb_staging.sv  Four staging banks with write priority
// ============================================================================

module trb_staging
  import trb_pkg::*;
(
  input  logic                                       clk,

  input  logic [STAGE_BANKS-1:0]                     bank_write,
  input  logic [STAGE_BANKS-1:0][STAGE_ROW_BITS-1:0] bank_write_row,
  input  logic [STAGE_BANKS-1:0][WORD_BITS-1:0]      bank_write_data,

  input  logic                                       read_enable,
  input  logic [1:0]                                 read_bank,
  input  logic [STAGE_ROW_BITS-1:0]                  read_row,
  output logic [WORD_BITS-1:0]                       read_data
);

  logic [STAGE_BANKS-1:0][WORD_BITS-1:0] bank_read_data;
  logic [1:0]                            read_bank_delay;

  // ==========================================================================
  // Banks
  // ==========================================================================

  // The packetizer never reads a bank that is written in the same cycle
  for (genvar bank = 0; bank < STAGE_BANKS; bank++) begin : gen_bank
    logic                      bank_read;
    logic [STAGE_ROW_BITS-1:0] bank_address;

    assign bank_read    = read_enable & (read_bank == 2'(bank));
    assign bank_address = bank_write[bank] ? bank_write_row[bank] : read_row;

    trb_stage_ram u_bank (
      .rd_out  (bank_read_data[bank]),
      .addr_in (bank_address),
      .we_in   (bank_write[bank]),
      .wd_in   (bank_write_data[bank]),
      .clk     (clk),
      .ce_in   (bank_write[bank] | bank_read)
    );
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    read_bank_delay <= read_bank;
  end

  assign read_data = bank_read_data[read_bank_delay];

endmodule
