`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output reg  [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output reg  [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  reg [31:0] mem [0:511];

  function automatic [31:0] masked_write(input [31:0] old_word, input [31:0] data, input [31:0] mask);
    masked_write = (old_word & ~mask) | (data & mask);
  endfunction

  // bist multiplexers
  wire        a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]  a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  wire        b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0]  b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // port a, a read in a write cycle returns the merged word
  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      mem[a_addr] <= masked_write(mem[a_addr], a_din, a_bm);
      if (a_ren) begin
        A_DOUT <= masked_write(mem[a_addr], a_din, a_bm);
      end
    end else if (a_men && a_ren) begin
      A_DOUT <= mem[a_addr];
    end
  end

  // port b
  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      mem[b_addr] <= masked_write(mem[b_addr], b_din, b_bm);
      if (b_ren) begin
        B_DOUT <= masked_write(mem[b_addr], b_din, b_bm);
      end
    end else if (b_men && b_ren) begin
      B_DOUT <= mem[b_addr];
    end
  end

  // write and read of one word at one edge
  // The macro gives undefined read data there, while the code above returns the old word,
  // so the collision is reported as an error. The two clocks are separate pins, so each
  // port keeps the time of its last edge and the second port to see a shared edge checks.
  // The check starts only after both ports have been disabled for SETTLE_EDGES shared
  // edges, because the design's enable registers have no reset and come up with any value.
  localparam int SETTLE_EDGES = 8;

  int idle_edges = 0;
  bit checking = 1'b0;

  realtime a_edge_time = -1.0;
  bit      a_enabled;
  bit      a_writes;
  bit      a_reads;
  bit [8:0] a_word;

  realtime b_edge_time = -1.0;
  bit      b_enabled;
  bit      b_writes;
  bit      b_reads;
  bit [8:0] b_word;

  task automatic check_collision();
    if (checking) begin
      if (a_writes && b_reads && (a_word == b_word)) begin
        $error("%m: port B reads word %0d at the edge at which port A writes it", b_word);
      end
      if (b_writes && a_reads && (a_word == b_word)) begin
        $error("%m: port A reads word %0d at the edge at which port B writes it", a_word);
      end
    end else begin
      idle_edges = (!a_enabled && !b_enabled) ? idle_edges + 1 : 0;
      checking = idle_edges >= SETTLE_EDGES;
    end
  endtask

  always @(posedge a_clk) begin
    a_edge_time = $realtime;
    a_enabled = a_men;
    a_writes = a_men && a_wen && (a_bm != '0);
    a_reads = a_men && a_ren;
    a_word = a_addr;
    if (b_edge_time == a_edge_time) begin
      check_collision();
    end
  end

  always @(posedge b_clk) begin
    b_edge_time = $realtime;
    b_enabled = b_men;
    b_writes = b_men && b_wen && (b_bm != '0);
    b_reads = b_men && b_ren;
    b_word = b_addr;
    if (a_edge_time == b_edge_time) begin
      check_collision();
    end
  end

endmodule
