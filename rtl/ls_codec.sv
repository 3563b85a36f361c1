// -----------------------------------------------------------------------------
// ls_codec.sv    Lockstep read decoder: gather, lanes, pair assembly
// -----------------------------------------------------------------------------

module ls_codec #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,
  input  logic [4:0]              fail_dev,
  input  logic [1:0]              in_valid,
  output logic [1:0]              in_ready,
  input  logic [1:0][319:0]       in_beat,
  input  logic [1:0]              in_last,
  input  logic [1:0]              in_bad,
  input  ddc_pkg::ls_meta_t [1:0] in_meta,
  output logic                    out_valid,
  output ddc_pkg::ls_meta_t       out_meta,
  output logic [1:0][511:0]       out_line,
  output logic [1:0]              out_bad,
  output logic                    out_fail,
  output logic [3:0]              out_corr
);

  localparam int GROUPS = (8 + LANES - 1) / LANES;

  ddc_pkg::ls_meta_t group_meta;

  localparam int META_W = $bits(group_meta);
  localparam int TAG_W  = META_W + 4;

  // Port 0's metadata, taken from the flattened pair to avoid indexing an
  // array of structures
  logic [2*META_W-1:0] in_meta_bits;

  assign in_meta_bits = in_meta;

  // ---------------------------------------------------------------------------
  // Gather
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]        feed_valid;
  logic [LANES-1:0][159:0] feed_cw;
  logic [1:0]              feed_group;
  logic                    feed_last;
  ddc_pkg::ls_meta_t       feed_meta;
  logic                    feed_fail;

  ls_gather #(
    .LANES (LANES)
  ) u_gather (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_beat    (in_beat),
    .in_last    (in_last),
    .in_bad     (in_bad),
    .in_meta    (in_meta_bits[META_W-1:0]),
    .feed_valid (feed_valid),
    .feed_cw    (feed_cw),
    .feed_group (feed_group),
    .feed_last  (feed_last),
    .feed_meta  (feed_meta),
    .feed_fail  (feed_fail)
  );

  // ---------------------------------------------------------------------------
  // Erasure tables
  // ---------------------------------------------------------------------------
  logic [19:0]  erase_onehot;
  logic [7:0]   erase_loc;
  logic [159:0] divisor;
  logic [15:0]  erase_data;

  ls_erasure u_erasure (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .fail_dev     (fail_dev),
    .erase_onehot (erase_onehot),
    .erase_loc    (erase_loc),
    .divisor      (divisor),
    .erase_data   (erase_data)
  );

  // ---------------------------------------------------------------------------
  // Decode lanes
  // ---------------------------------------------------------------------------
  // Lane 0 takes part in every group, so only its tag carries the group
  // number and the pair status.
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][127:0] lane_data;
  logic [LANES-1:0][1:0]   lane_bad;
  logic [LANES-1:0]        lane_corrected;
  logic [TAG_W-1:0]        lane_tag;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    if (l == 0) begin : g_tagged
      ls_dec_lane #(
        .TAG_W (TAG_W)
      ) u_lane (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_en       (test_en),
        .erase_onehot  (erase_onehot),
        .erase_loc     (erase_loc),
        .divisor       (divisor),
        .erase_data    (erase_data),
        .in_valid      (feed_valid[l]),
        .in_cw         (feed_cw[l]),
        .in_tag        ({feed_group, feed_last, feed_fail, feed_meta}),
        .out_valid     (lane_valid[l]),
        .out_data      (lane_data[l]),
        .out_bad       (lane_bad[l]),
        .out_corrected (lane_corrected[l]),
        .out_tag       (lane_tag)
      );
    end else begin : g_plain
      ls_dec_lane #(
        .TAG_W (1)
      ) u_lane (
        .clk           (clk),
        .rst_n         (rst_n),
        .test_en       (test_en),
        .erase_onehot  (erase_onehot),
        .erase_loc     (erase_loc),
        .divisor       (divisor),
        .erase_data    (erase_data),
        .in_valid      (feed_valid[l]),
        .in_cw         (feed_cw[l]),
        .in_tag        (1'b0),
        .out_valid     (lane_valid[l]),
        .out_data      (lane_data[l]),
        .out_bad       (lane_bad[l]),
        .out_corrected (lane_corrected[l]),
        .out_tag       ()
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Pair assembly
  // ---------------------------------------------------------------------------
  logic [1:0]        group;
  logic              group_last;
  logic              group_fail;
  logic [1:0]        group_bad;
  logic [3:0]        group_corr;

  always_comb begin
    {group, group_last, group_fail, group_meta} = lane_tag;
    group_bad  = '0;
    group_corr = '0;
    for (int l = 0; l < LANES; l++)
      if (lane_valid[l]) begin
        group_bad  = group_bad | lane_bad[l];
        group_corr = group_corr + 4'(lane_corrected[l]);
      end
  end

  // Codewords of group n land in their own part of the line registers
  logic [GROUPS-1:0][LANES-1:0][127:0] part;

  for (genvar n = 0; n < GROUPS; n++) begin : g_part
    logic                 part_gclk;
    logic [128*LANES-1:0] part_data;

    clk_gate u_part_gate (
      .clk     (clk),
      .en      (lane_valid[0] & group == 2'(n) | ~rst_n),
      .test_en (test_en),
      .gclk    (part_gclk)
    );

    always_ff @(posedge part_gclk) begin
      part_data <= lane_data;
    end

    assign part[n] = part_data;
  end

  for (genvar k = 0; k < 8; k++) begin : g_line
    assign out_line[0][64 * k +: 64] = part[k / LANES][k % LANES][63:0];
    assign out_line[1][64 * k +: 64] = part[k / LANES][k % LANES][127:64];
  end

  // Status accumulates over the groups of a pair and is complete, with
  // out_valid, the cycle after the last group.
  logic status_gclk;

  clk_gate u_status_gate (
    .clk     (clk),
    .en      (lane_valid[0] | ~rst_n),
    .test_en (test_en),
    .gclk    (status_gclk)
  );

  always_ff @(posedge status_gclk) begin
    if (!rst_n) begin
      out_bad  <= '0;
      out_corr <= '0;
      out_fail <= 1'b0;
      out_meta <= '0;
    end else begin
      out_bad  <= (group == 2'd0 ? 2'b00 : out_bad) | group_bad;
      out_corr <= (group == 2'd0 ? 4'd0 : out_corr) + group_corr;
      out_fail <= group_fail;
      out_meta <= group_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= lane_valid[0] & group_last;
  end

endmodule
