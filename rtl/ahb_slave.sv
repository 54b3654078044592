// AHB-Lite slave of the register block

module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  // Every access is a word, so haddr[1:0] is not decoded, and a SEQ
  // transfer is served like a NONSEQ one, so htrans[0] is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        core_up,
  input  logic        core_done,
  input  logic [31:0] core_read_data,
  output logic        core_wait,
  output logic        core_write,
  output logic [4:0]  core_address
);

  localparam logic [31:0] ID = 32'h4444_5031;

  logic transfer;
  logic word_size;
  logic id_register;
  logic core_listed;
  logic core_register;
  logic error_first;
  logic core_start;

  // Decode the address phase
  assign transfer    = hsel && hready && htrans[1];
  assign word_size   = hsize == 3'b010;
  assign id_register = haddr[11:2] == '0;

  // List the core-domain offsets
  always_comb begin
    case (haddr[6:2])
      5'h01, 5'h02, 5'h03, 5'h04: core_listed = 1'b1;
      5'h08, 5'h09, 5'h0A, 5'h0B: core_listed = 1'b1;
      default:                    core_listed = haddr[6];
    endcase
  end

  assign core_register = haddr[11:7] == '0 && core_listed;
  assign error_first   = hresp && !hreadyout;
  assign core_start    = transfer && core_register && !core_wait;

  // Answer each transfer. The core reset arrives asynchronously to hclk,
  // and the flops that sample it in the cycle it asserts may disagree, so
  // every next state is written to give a legal response for any mix. A
  // wait that the reset ends with hresp still low becomes the first ERROR
  // cycle one edge later, and an acknowledge in that cycle loses.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      core_wait <= 1'b0;
    end else if (error_first) begin
      hreadyout <= 1'b1;
      core_wait <= 1'b0;
    end else if (core_wait) begin
      hreadyout <= core_done && core_up;
      hresp     <= !core_done && !core_up;
      core_wait <= !core_done && core_up;
    end else if (!hreadyout) begin
      hresp <= 1'b1;
    end else if (transfer && !word_size) begin
      hreadyout <= 1'b0;
      hresp     <= 1'b1;
    end else if (transfer && core_register) begin
      hreadyout <= 1'b0;
      hresp     <= !core_up;
      core_wait <= core_up;
    end else begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end
  end

  // Hold the core address for the bridge
  always_ff @(posedge hclk) begin
    if (core_start) begin
      core_write   <= hwrite;
      core_address <= haddr[6:2];
    end
  end

  // Load the read data
  always_ff @(posedge hclk) begin
    if (core_wait && core_done) begin
      hrdata <= core_read_data;
    end else if (transfer && !core_wait) begin
      hrdata <= id_register ? ID : '0;
    end
  end

endmodule
