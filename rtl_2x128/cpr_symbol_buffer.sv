// Symbol buffer of two 256 x 128 SRAMs, each row holding an even word and the odd word after it.
module cpr_symbol_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  cfg_k,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  output logic [9:0]  word_addr,   // address of the word now in the input register
  output logic [63:0] rd_word
);

  logic [9:0]        write_addr;
  logic [9:0]        read_addr;
  logic [127:0]      write_data;   // even word in the low half, odd word in the high half
  logic              last_valid;   // the word of the cycle before was valid
  logic [1:0]        macro_ce;
  logic [1:0]        macro_we;
  logic [1:0][7:0]   macro_addr;
  logic [1:0][127:0] macro_rdata;
  logic [1:0]        read_word;    // bits 1:0 of the read address, one cycle on
  logic              hold_load;
  logic              hold_macro;
  logic [63:0]       odd_hold;
  logic [3:0][2:0]   read_select;  // one-hot {held odd word, macro 1, macro 0}, one copy per lane

  // ADDRESSES
  // The read trails the write by 4k + 2, an even distance, so the read address has the write address's
  // parity. Bit 1 of a word address picks the macro, bits 9:2 its row and bit 0 the half of the row.
  assign read_addr = write_addr - {cfg_k, 2'b00} - 10'd2;
  assign word_addr = write_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_addr <= '0;
    end else begin
      write_addr <= write_addr + 10'd1;
    end
  end

  // WRITE STAGING
  // The even word waits in the low half for the odd word of its row. The pair is written on the odd
  // word's cycle whenever either word is valid: a block that starts on an even address ends on an even
  // one, and its last word has no valid odd word beside it.
  always_ff @(posedge clk) begin
    if (wr_valid && !write_addr[0]) begin
      write_data[63:0] <= wr_data;
    end
    if (wr_valid && write_addr[0]) begin
      write_data[127:64] <= wr_data;
    end
  end

  always_ff @(posedge clk) begin
    last_valid <= wr_valid;
  end

  // MACRO REGISTERS
  // Macro 0 is written on write addresses 1 mod 4 and read on 2 mod 4, macro 1 on 3 and 0, so no macro
  // sees two accesses in one cycle.
  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (write_addr[0] && write_addr[1] == 1'(macro)) begin
        macro_addr[macro] <= write_addr[9:2];
      end else begin
        macro_addr[macro] <= read_addr[9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= '0;
      macro_we <= '0;
      read_word <= '0;
    end else begin
      for (int macro = 0; macro < 2; macro++) begin
        macro_we[macro] <= (wr_valid || last_valid) && write_addr[0] && write_addr[1] == 1'(macro);
        macro_ce[macro] <= ((wr_valid || last_valid) && write_addr[0] && write_addr[1] == 1'(macro))
                           || (!read_addr[0] && read_addr[1] == 1'(macro));
      end
      read_word <= read_addr[1:0];
    end
  end

  // MACROS
  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    cpr_sram_row u_sram (
      .clk   (clk),
      .ce    (macro_ce[macro]),
      .we    (macro_we[macro]),
      .addr  (macro_addr[macro]),
      .wdata (write_data),
      .rdata (macro_rdata[macro])
    );
  end

  // READ SELECT
  // A pair read on the even word's cycle gives the even word at once, and its odd word is held one
  // cycle for the read after.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      read_select[lane] <= read_word[0] ? 3'b100 : (3'b001 << read_word[1]);
    end
    hold_load <= !read_word[0];
    hold_macro <= read_word[1];
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      odd_hold <= macro_rdata[hold_macro][127:64];
    end
  end

  always_comb begin
    rd_word = '0;
    for (int lane = 0; lane < 4; lane++) begin
      rd_word[16*lane +: 16] = (macro_rdata[0][16*lane +: 16] & {16{read_select[lane][0]}})
                             | (macro_rdata[1][16*lane +: 16] & {16{read_select[lane][1]}})
                             | (odd_hold[16*lane +: 16] & {16{read_select[lane][2]}});
    end
  end

endmodule
