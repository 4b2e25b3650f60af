// =============================================================================
// tb_ring.sv : ring node and register file unit test top
// =============================================================================

module tb_ring
  import cxs_pkg::*;
#(
  parameter int         BANKS   = 8,
  parameter logic [3:0] NODE_ID = 4'd5
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic [RING_W-1:0]     ring_in,
  output logic [RING_W-1:0]     ring_out,

  input  logic [BANKS-1:0][8:0] free_count,
  input  logic                  err_bad_type,
  input  logic                  err_bad_keep,
  input  logic                  evt_arm,
  input  logic [1:0]            evt_chunk,
  input  logic                  evt_batch,
  input  logic                  err_rearm,
  input  logic                  err_coll,
  input  logic                  err_over,
  input  logic                  err_gen,
  input  logic [1:0]            evt_comp,
  input  logic [1:0]            evt_wake,
  input  logic [1:0]            evt_rel,

  output logic                  intake_enable,
  output logic                  release_enable,
  output logic                  prio_enable,

  // Observed by the test only
  output logic                  rst,
  output logic                  ring_rst,
  output logic                  req,
  output logic                  ack,
  output logic                  node_core_reset
);

  logic        req_we;
  logic [7:0]  req_addr;
  logic [15:0] req_wdata;
  logic [15:0] ack_rdata;

  cxs_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst       (rst)
  );

  cxs_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (1'b0),
    .rst       (ring_rst)
  );

  cxs_ring_node #(
    .NODE_ID (NODE_ID)
  ) u_node (
    .ring_clk  (ring_clk),
    .ring_rst  (ring_rst),
    .rst_n     (rst_n),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .req       (req),
    .req_we    (req_we),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .ack       (ack),
    .ack_rdata (ack_rdata)
  );

  cxs_registers #(
    .BANKS   (BANKS),
    .NODE_ID (NODE_ID)
  ) u_registers (
    .clk            (clk),
    .rst            (rst),
    .req            (req),
    .req_we         (req_we),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .ack_rdata      (ack_rdata),
    .intake_enable  (intake_enable),
    .release_enable (release_enable),
    .prio_enable    (prio_enable),
    .free_count     (free_count),
    .err_bad_type   (err_bad_type),
    .err_bad_keep   (err_bad_keep),
    .evt_arm        (evt_arm),
    .evt_chunk      (evt_chunk),
    .evt_batch      (evt_batch),
    .err_rearm      (err_rearm),
    .err_coll       (err_coll),
    .err_over       (err_over),
    .err_gen        (err_gen),
    .evt_comp       (evt_comp),
    .evt_wake       (evt_wake),
    .evt_rel        (evt_rel)
  );

  assign node_core_reset = u_node.core_reset;

endmodule
