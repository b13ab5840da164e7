// Line buffer: eight 512x32 banks, one line of 128 words per slot
module dfc_line_buffer (
  input  logic            clk,

  input  logic [7:0]      wr_en,
  input  logic [8:0]      wr_addr,
  input  logic [31:0]     wr_data,

  input  logic [7:0]      rd_en,
  input  logic [8*9-1:0]  rd_addr,
  output logic [8*32-1:0] rd_data
);

  dfc_sram_lb u_bank_0 (
    .clk     (clk),
    .wr_en   (wr_en[0]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en[0]),
    .rd_addr (rd_addr[0*9 +: 9]),
    .rd_data (rd_data[0*32 +: 32])
  );

  dfc_sram_lb u_bank_1 (
    .clk     (clk),
    .wr_en   (wr_en[1]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en[1]),
    .rd_addr (rd_addr[1*9 +: 9]),
    .rd_data (rd_data[1*32 +: 32])
  );

  dfc_sram_lb u_bank_2 (
    .clk     (clk),
    .wr_en   (wr_en[2]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en[2]),
    .rd_addr (rd_addr[2*9 +: 9]),
    .rd_data (rd_data[2*32 +: 32])
  );

  dfc_sram_lb u_bank_3 (
    .clk     (clk),
    .wr_en   (wr_en[3]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en[3]),
    .rd_addr (rd_addr[3*9 +: 9]),
    .rd_data (rd_data[3*32 +: 32])
  );

  dfc_sram_lb u_bank_4 (
    .clk     (clk),
    .wr_en   (wr_en[4]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en[4]),
    .rd_addr (rd_addr[4*9 +: 9]),
    .rd_data (rd_data[4*32 +: 32])
  );

  dfc_sram_lb u_bank_5 (
    .clk     (clk),
    .wr_en   (wr_en[5]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en[5]),
    .rd_addr (rd_addr[5*9 +: 9]),
    .rd_data (rd_data[5*32 +: 32])
  );

  dfc_sram_lb u_bank_6 (
    .clk     (clk),
    .wr_en   (wr_en[6]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en[6]),
    .rd_addr (rd_addr[6*9 +: 9]),
    .rd_data (rd_data[6*32 +: 32])
  );

  dfc_sram_lb u_bank_7 (
    .clk     (clk),
    .wr_en   (wr_en[7]),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (rd_en[7]),
    .rd_addr (rd_addr[7*9 +: 9]),
    .rd_data (rd_data[7*32 +: 32])
  );

endmodule
