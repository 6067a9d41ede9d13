// Symbol buffer of four interleaved SRAM banks with one write and one read a cycle.
module cpr_symbol_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  cfg_k,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic [9:0]  word_addr,   // address of the word now in the input register
  output logic [63:0] rd_word
);

  logic [9:0]       write_addr;
  logic [9:0]       read_addr;
  logic [63:0]      write_data;
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_rdata;
  logic [1:0]       read_bank;
  logic [3:0][3:0]  read_select;   // one-hot bank select, one copy per lane

  // ADDRESSES
  // The read trails the write by 4k + 2, so the bank read is always two banks
  // away from the bank written.
  assign read_addr = write_addr - {cfg_k, 2'b00} - 10'd2;
  assign word_addr = write_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= '0;
    end else begin
      write_addr <= write_addr + 10'd1;
    end
  end

  // WRITE AND READ REGISTERS
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      write_data <= wr_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write_addr[1:0] == 2'(bank)) begin
        bank_addr[bank] <= write_addr[9:2];
      end else begin
        bank_addr[bank] <= read_addr[9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
      read_bank <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_we[bank] <= wr_valid && write_addr[1:0] == 2'(bank);
        bank_ce[bank] <= (wr_valid && write_addr[1:0] == 2'(bank)) || read_addr[1:0] == 2'(bank);
      end
      read_bank <= read_addr[1:0];
    end
  end

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    cpr_sram u_sram (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (write_data),
      .rdata (bank_rdata[bank])
    );
  end

  // READ SELECT
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      read_select[lane] <= 4'b0001 << read_bank;
    end
  end

  always_comb begin
    rd_word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        rd_word[16*lane +: 16] = rd_word[16*lane +: 16] | (bank_rdata[bank][16*lane +: 16] & {16{read_select[lane][bank]}});
      end
    end
  end

endmodule
