// Register block

module dedup_regs #(
  parameter int SLICES = 8
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_core_sync_n,
  input  logic        test_mode,
  output logic        cfg_enable,
  output logic        cfg_strip_en,
  output logic        cfg_mask_en,
  output logic [15:0] cfg_slice_period,
  input  logic        status_init_busy,
  input  logic [3:0]  status_current_slice,
  input  logic        evt_verdict,
  input  logic        evt_drop,
  input  logic        evt_evict,
  input  logic        evt_rollover,
  input  logic [7:0]  port_evt_packet,
  input  logic [7:0]  port_evt_stall
);

  logic        core_up;
  logic        core_done;
  logic        core_wait;
  logic        core_write;
  logic [4:0]  core_address;
  logic        request;
  logic        acknowledge;
  logic        access;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [31:0] held_read_data;

  ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hrdata         (hrdata),
    .hresp          (hresp),
    .core_up        (core_up),
    .core_done      (core_done),
    .core_read_data (held_read_data),
    .core_wait      (core_wait),
    .core_write     (core_write),
    .core_address   (core_address)
  );

  reg_bridge_hclk u_bridge_hclk (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .rst_core_n  (rst_core_n),
    .test_mode   (test_mode),
    .access_wait (core_wait),
    .hwdata      (hwdata),
    .acknowledge (acknowledge),
    .core_up     (core_up),
    .request     (request),
    .write_data  (write_data),
    .done        (core_done)
  );

  reg_bridge_core u_bridge_core (
    .clk_core        (clk_core),
    .rst_core_sync_n (rst_core_sync_n),
    .hresetn         (hresetn),
    .request         (request),
    .read_data       (read_data),
    .access          (access),
    .acknowledge     (acknowledge),
    .held_read_data  (held_read_data)
  );

  reg_file #(
    .SLICES (SLICES)
  ) u_reg_file (
    .clk_core             (clk_core),
    .rst_core_sync_n      (rst_core_sync_n),
    .access               (access),
    .write                (core_write),
    .address              (core_address),
    .write_data           (write_data),
    .read_data            (read_data),
    .cfg_enable           (cfg_enable),
    .cfg_strip_en         (cfg_strip_en),
    .cfg_mask_en          (cfg_mask_en),
    .cfg_slice_period     (cfg_slice_period),
    .status_init_busy     (status_init_busy),
    .status_current_slice (status_current_slice),
    .evt_verdict          (evt_verdict),
    .evt_drop             (evt_drop),
    .evt_evict            (evt_evict),
    .evt_rollover         (evt_rollover),
    .port_evt_packet      (port_evt_packet),
    .port_evt_stall       (port_evt_stall)
  );

endmodule
