// 512x32 two-port SRAM with its read-capture registers
module sram_512x32 (
    input  wire        clk,

    input  wire        p0_en,
    input  wire        p0_we,
    input  wire [3:0]  p0_wmask,
    input  wire [8:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    output reg  [31:0] p0_rdata,

    input  wire        p1_en,
    input  wire [8:0]  p1_addr,
    output reg  [31:0] p1_rdata
);

    wire [31:0] macro_dout0;
    wire [31:0] macro_dout1;

    sky130_sram_2kbyte_1rw1r_32x512_8 macro (
        .clk0   (clk),
        .csb0   (~p0_en),
        .web0   (~p0_we),
        .wmask0 (p0_wmask),
        .addr0  (p0_addr),
        .din0   (p0_wdata),
        .dout0  (macro_dout0),
        .clk1   (clk),
        .csb1   (~p1_en),
        .addr1  (p1_addr),
        .dout1  (macro_dout1)
    );

    reg p0_read;
    reg p1_read;

    always @(posedge clk) begin
        p0_read <= p0_en & ~p0_we;
        p1_read <= p1_en;
    end

    // read data settles after the falling edge; capture it at the next rising edge
    always @(posedge clk) begin
        if (p0_read)
            p0_rdata <= macro_dout0;
        if (p1_read)
            p1_rdata <= macro_dout1;
    end

endmodule
