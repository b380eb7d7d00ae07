// Route-lookup prefix cache: lanes, dispatch, completion, four banks and the miss partition.
module ptc_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         aclk,
    input  wire         aresetn,

    // LOOKUP LANE 0
    input  wire         lk0_valid,
    output wire         lk0_ready,
    input  wire         lk0_cfg,
    input  wire [15:0]  lk0_vrf,
    input  wire [31:0]  lk0_addr,
    input  wire [3:0]   lk0_tclass,
    input  wire [13:0]  lk0_len,

    // LOOKUP LANE 1
    input  wire         lk1_valid,
    output wire         lk1_ready,
    input  wire         lk1_cfg,
    input  wire [15:0]  lk1_vrf,
    input  wire [31:0]  lk1_addr,
    input  wire [3:0]   lk1_tclass,
    input  wire [13:0]  lk1_len,

    // RESULT LANE 0
    output wire         rs0_valid,
    output wire [15:0]  rs0_nexthop,
    output wire [3:0]   rs0_flags,

    // RESULT LANE 1
    output wire         rs1_valid,
    output wire [15:0]  rs1_nexthop,
    output wire [3:0]   rs1_flags,

    // AXI READ PORT
    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [3:0]   axi_arid,
    output wire [47:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [3:0]   axi_rid,
    input  wire [255:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,

    // SCAN
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [23:0]  scan_in,
    output wire [23:0]  scan_out
);

    // RESETS
    // The pipelined resets feed every partition and this level alike, so all levels leave reset in the same cycle.
    wire       core_rst_sync_n;
    wire       axi_rst_sync_n;
    reg  [1:0] core_rst_pipe;
    reg  [1:0] axi_rst_pipe;

    ptc_reset_sync u_core_reset_sync (
        .clk    (clk),
        .arst_n (rst_n),
        .rst_n  (core_rst_sync_n)
    );

    ptc_reset_sync u_axi_reset_sync (
        .clk    (aclk),
        .arst_n (aresetn),
        .rst_n  (axi_rst_sync_n)
    );

    always @(posedge clk) begin
        core_rst_pipe <= {core_rst_pipe[0], core_rst_sync_n};
    end

    always @(posedge aclk) begin
        axi_rst_pipe <= {axi_rst_pipe[0], axi_rst_sync_n};
    end

    wire partition_rst_n = core_rst_pipe[1];
    wire axi_rst_n = axi_rst_pipe[1];

    // Partitions register their reset input once more, so this level takes the same extra stage.
    reg core_rst_n;

    always @(posedge clk) begin
        core_rst_n <= partition_rst_n;
    end

    // PARTITION WIRES
    wire         dsp0_valid;
    wire [2:0]   dsp0_op;
    wire [1:0]   dsp0_bank;
    wire [15:0]  dsp0_vrf;
    wire [15:0]  dsp0_root;
    wire [7:0]   dsp0_index;
    wire [3:0]   dsp0_class;
    wire [31:0]  dsp0_mask;
    wire         dsp1_valid;
    wire [2:0]   dsp1_op;
    wire [1:0]   dsp1_bank;
    wire [15:0]  dsp1_vrf;
    wire [15:0]  dsp1_root;
    wire [7:0]   dsp1_index;
    wire [3:0]   dsp1_class;
    wire [31:0]  dsp1_mask;

    wire [3:0]   ret_valid;
    wire [3:0]   ret_hit;
    wire [63:0]  ret_data;
    wire [63:0]  bank_qst_full;

    wire         mrq0_valid;
    wire [15:0]  mrq0_vrf;
    wire [15:0]  mrq0_root;
    wire [7:0]   mrq0_index;
    wire         mrq0_lane;
    wire [7:0]   mrq0_seq;
    wire [3:0]   mrq0_class;
    wire [13:0]  mrq0_len;
    wire         mrq1_valid;
    wire [15:0]  mrq1_vrf;
    wire [15:0]  mrq1_root;
    wire [7:0]   mrq1_index;
    wire         mrq1_lane;
    wire [7:0]   mrq1_seq;
    wire [3:0]   mrq1_class;
    wire [13:0]  mrq1_len;

    wire         mrs_valid;
    wire         mrs_ready;
    wire         mrs_lane;
    wire [7:0]   mrs_seq;
    wire [15:0]  mrs_nexthop;
    wire [3:0]   mrs_flags;

    wire         frq_valid;
    wire [2:0]   frq_op;
    wire [1:0]   frq_bank;
    wire [15:0]  frq_vrf;
    wire [15:0]  frq_root;
    wire [3:0]   frq_class;
    wire [3:0]   frq_beat;
    wire         frq_stale;
    wire         frq_grant;

    wire [255:0] fil_data;
    wire         mst_hold;
    wire         mst_ready;

    // STATUS REGISTERS
    reg         miss_ready;
    reg  [63:0] qst_full;

    always @(posedge clk) begin
        if (!core_rst_n)
            miss_ready <= 1'b0;
        else
            miss_ready <= mst_ready;
    end

    always @(posedge clk) begin
        qst_full <= bank_qst_full;
    end

    // LANES
    wire         lane0_push;
    wire         lane0_valid;
    wire [104:0] lane0_entry;
    wire         lane0_pop;
    wire         lane1_push;
    wire         lane1_valid;
    wire [104:0] lane1_entry;
    wire         lane1_pop;
    wire         lane0_push_barrier;
    wire         lane1_push_barrier;
    wire         lane0_barrier_valid;
    wire [104:0] lane0_barrier_entry;
    wire         lane0_barrier_pop;
    wire         lane1_barrier_valid;
    wire [104:0] lane1_barrier_entry;
    wire         lane1_barrier_pop;
    wire [7:0]   lane0_release_seq;
    wire [7:0]   lane1_release_seq;

    ptc_top_lane u_lane0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .port_rst_n    (rst_n),
        .scan_en       (scan_en),
        .miss_ready    (miss_ready),
        .result_valid  (rs0_valid),
        .lk_valid      (lk0_valid),
        .lk_ready      (lk0_ready),
        .lk_cfg        (lk0_cfg),
        .lk_vrf        (lk0_vrf),
        .lk_addr       (lk0_addr),
        .lk_tclass     (lk0_tclass),
        .lk_len        (lk0_len),
        .push          (lane0_push),
        .push_barrier  (lane0_push_barrier),
        .head_valid    (lane0_valid),
        .head_entry    (lane0_entry),
        .head_pop      (lane0_pop),
        .barrier_valid (lane0_barrier_valid),
        .barrier_entry (lane0_barrier_entry),
        .barrier_pop   (lane0_barrier_pop)
    );

    ptc_top_lane u_lane1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .port_rst_n    (rst_n),
        .scan_en       (scan_en),
        .miss_ready    (miss_ready),
        .result_valid  (rs1_valid),
        .lk_valid      (lk1_valid),
        .lk_ready      (lk1_ready),
        .lk_cfg        (lk1_cfg),
        .lk_vrf        (lk1_vrf),
        .lk_addr       (lk1_addr),
        .lk_tclass     (lk1_tclass),
        .lk_len        (lk1_len),
        .push          (lane1_push),
        .push_barrier  (lane1_push_barrier),
        .head_valid    (lane1_valid),
        .head_entry    (lane1_entry),
        .head_pop      (lane1_pop),
        .barrier_valid (lane1_barrier_valid),
        .barrier_entry (lane1_barrier_entry),
        .barrier_pop   (lane1_barrier_pop)
    );

    // DISPATCH
    wire         slot0_lookup;
    wire         slot0_result;
    wire         slot0_prefix;
    wire         slot0_error;
    wire         slot0_prefix_error;
    wire         slot0_lane;
    wire [7:0]   slot0_seq;
    wire [13:0]  slot0_len;
    wire         slot1_lookup;
    wire         slot1_result;
    wire         slot1_prefix;
    wire         slot1_error;
    wire         slot1_prefix_error;
    wire         slot1_lane;
    wire [7:0]   slot1_seq;
    wire [13:0]  slot1_len;
    wire         slot0_held;
    wire         slot1_held;

    // RETRY QUEUES
    wire         retry0_valid;
    wire [67:0]  retry0_record;
    wire         retry0_full;
    wire         retry0_pop;
    wire         lane0_held_pop;
    wire         lane0_held_hit;
    wire         lane0_retry_push;
    wire [67:0]  lane0_retry_record;
    wire         retry1_valid;
    wire [67:0]  retry1_record;
    wire         retry1_full;
    wire         retry1_pop;
    wire         lane1_held_pop;
    wire         lane1_held_hit;
    wire         lane1_retry_push;
    wire [67:0]  lane1_retry_record;

    ptc_top_retry u_retry0 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .held_pop    (lane0_held_pop),
        .pop         (retry0_pop),
        .head_valid  (retry0_valid),
        .head_record (retry0_record),
        .full        (retry0_full),
        .held_hit    (lane0_held_hit),
        .push        (lane0_retry_push),
        .push_record (lane0_retry_record)
    );

    ptc_top_retry u_retry1 (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .held_pop    (lane1_held_pop),
        .pop         (retry1_pop),
        .head_valid  (retry1_valid),
        .head_record (retry1_record),
        .full        (retry1_full),
        .held_hit    (lane1_held_hit),
        .push        (lane1_retry_push),
        .push_record (lane1_retry_record)
    );

    ptc_top_arbiter u_arbiter (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .mst_hold            (mst_hold),
        .lane0_push          (lane0_push),
        .lane0_valid         (lane0_valid),
        .lane0_entry         (lane0_entry),
        .lane0_pop           (lane0_pop),
        .lane1_push          (lane1_push),
        .lane1_valid         (lane1_valid),
        .lane1_entry         (lane1_entry),
        .lane1_pop           (lane1_pop),
        .lane0_push_barrier  (lane0_push_barrier),
        .lane1_push_barrier  (lane1_push_barrier),
        .lane0_barrier_valid (lane0_barrier_valid),
        .lane0_barrier_entry (lane0_barrier_entry),
        .lane0_barrier_pop   (lane0_barrier_pop),
        .lane1_barrier_valid (lane1_barrier_valid),
        .lane1_barrier_entry (lane1_barrier_entry),
        .lane1_barrier_pop   (lane1_barrier_pop),
        .lane0_release_seq   (lane0_release_seq),
        .lane1_release_seq   (lane1_release_seq),
        .retry0_valid        (retry0_valid),
        .retry0_record       (retry0_record),
        .retry0_full         (retry0_full),
        .retry0_pop          (retry0_pop),
        .lane0_held_pop      (lane0_held_pop),
        .retry1_valid        (retry1_valid),
        .retry1_record       (retry1_record),
        .retry1_full         (retry1_full),
        .retry1_pop          (retry1_pop),
        .lane1_held_pop      (lane1_held_pop),
        .frq_valid           (frq_valid),
        .frq_op              (frq_op),
        .frq_bank            (frq_bank),
        .frq_vrf             (frq_vrf),
        .frq_root            (frq_root),
        .frq_class           (frq_class),
        .frq_beat            (frq_beat),
        .frq_stale           (frq_stale),
        .frq_grant           (frq_grant),
        .dsp0_valid          (dsp0_valid),
        .dsp0_op             (dsp0_op),
        .dsp0_bank           (dsp0_bank),
        .dsp0_vrf            (dsp0_vrf),
        .dsp0_root           (dsp0_root),
        .dsp0_index          (dsp0_index),
        .dsp0_class          (dsp0_class),
        .dsp0_mask           (dsp0_mask),
        .slot0_lookup        (slot0_lookup),
        .slot0_result        (slot0_result),
        .slot0_prefix        (slot0_prefix),
        .slot0_error         (slot0_error),
        .slot0_prefix_error  (slot0_prefix_error),
        .slot0_lane          (slot0_lane),
        .slot0_seq           (slot0_seq),
        .slot0_len           (slot0_len),
        .slot0_held          (slot0_held),
        .dsp1_valid          (dsp1_valid),
        .dsp1_op             (dsp1_op),
        .dsp1_bank           (dsp1_bank),
        .dsp1_vrf            (dsp1_vrf),
        .dsp1_root           (dsp1_root),
        .dsp1_index          (dsp1_index),
        .dsp1_class          (dsp1_class),
        .dsp1_mask           (dsp1_mask),
        .slot1_lookup        (slot1_lookup),
        .slot1_result        (slot1_result),
        .slot1_prefix        (slot1_prefix),
        .slot1_error         (slot1_error),
        .slot1_prefix_error  (slot1_prefix_error),
        .slot1_lane          (slot1_lane),
        .slot1_seq           (slot1_seq),
        .slot1_len           (slot1_len),
        .slot1_held          (slot1_held)
    );

    // BANKS
    ptc_bank u_bank0 (
        .clk        (clk),
        .rst_n      (partition_rst_n),
        .bank_id    (2'd0),
        .dsp0_valid (dsp0_valid),
        .dsp0_op    (dsp0_op),
        .dsp0_bank  (dsp0_bank),
        .dsp0_vrf   (dsp0_vrf),
        .dsp0_root  (dsp0_root),
        .dsp0_index (dsp0_index),
        .dsp0_class (dsp0_class),
        .dsp0_mask  (dsp0_mask),
        .dsp1_valid (dsp1_valid),
        .dsp1_op    (dsp1_op),
        .dsp1_bank  (dsp1_bank),
        .dsp1_vrf   (dsp1_vrf),
        .dsp1_root  (dsp1_root),
        .dsp1_index (dsp1_index),
        .dsp1_class (dsp1_class),
        .dsp1_mask  (dsp1_mask),
        .fil_data   (fil_data),
        .ret_valid  (ret_valid[0]),
        .ret_hit    (ret_hit[0]),
        .ret_data   (ret_data[15:0]),
        .qst_full   (bank_qst_full[15:0]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[6:3]),
        .scan_out   (scan_out[6:3])
    );

    ptc_bank u_bank1 (
        .clk        (clk),
        .rst_n      (partition_rst_n),
        .bank_id    (2'd1),
        .dsp0_valid (dsp0_valid),
        .dsp0_op    (dsp0_op),
        .dsp0_bank  (dsp0_bank),
        .dsp0_vrf   (dsp0_vrf),
        .dsp0_root  (dsp0_root),
        .dsp0_index (dsp0_index),
        .dsp0_class (dsp0_class),
        .dsp0_mask  (dsp0_mask),
        .dsp1_valid (dsp1_valid),
        .dsp1_op    (dsp1_op),
        .dsp1_bank  (dsp1_bank),
        .dsp1_vrf   (dsp1_vrf),
        .dsp1_root  (dsp1_root),
        .dsp1_index (dsp1_index),
        .dsp1_class (dsp1_class),
        .dsp1_mask  (dsp1_mask),
        .fil_data   (fil_data),
        .ret_valid  (ret_valid[1]),
        .ret_hit    (ret_hit[1]),
        .ret_data   (ret_data[31:16]),
        .qst_full   (bank_qst_full[31:16]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[10:7]),
        .scan_out   (scan_out[10:7])
    );

    ptc_bank u_bank2 (
        .clk        (clk),
        .rst_n      (partition_rst_n),
        .bank_id    (2'd2),
        .dsp0_valid (dsp0_valid),
        .dsp0_op    (dsp0_op),
        .dsp0_bank  (dsp0_bank),
        .dsp0_vrf   (dsp0_vrf),
        .dsp0_root  (dsp0_root),
        .dsp0_index (dsp0_index),
        .dsp0_class (dsp0_class),
        .dsp0_mask  (dsp0_mask),
        .dsp1_valid (dsp1_valid),
        .dsp1_op    (dsp1_op),
        .dsp1_bank  (dsp1_bank),
        .dsp1_vrf   (dsp1_vrf),
        .dsp1_root  (dsp1_root),
        .dsp1_index (dsp1_index),
        .dsp1_class (dsp1_class),
        .dsp1_mask  (dsp1_mask),
        .fil_data   (fil_data),
        .ret_valid  (ret_valid[2]),
        .ret_hit    (ret_hit[2]),
        .ret_data   (ret_data[47:32]),
        .qst_full   (bank_qst_full[47:32]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[14:11]),
        .scan_out   (scan_out[14:11])
    );

    ptc_bank u_bank3 (
        .clk        (clk),
        .rst_n      (partition_rst_n),
        .bank_id    (2'd3),
        .dsp0_valid (dsp0_valid),
        .dsp0_op    (dsp0_op),
        .dsp0_bank  (dsp0_bank),
        .dsp0_vrf   (dsp0_vrf),
        .dsp0_root  (dsp0_root),
        .dsp0_index (dsp0_index),
        .dsp0_class (dsp0_class),
        .dsp0_mask  (dsp0_mask),
        .dsp1_valid (dsp1_valid),
        .dsp1_op    (dsp1_op),
        .dsp1_bank  (dsp1_bank),
        .dsp1_vrf   (dsp1_vrf),
        .dsp1_root  (dsp1_root),
        .dsp1_index (dsp1_index),
        .dsp1_class (dsp1_class),
        .dsp1_mask  (dsp1_mask),
        .fil_data   (fil_data),
        .ret_valid  (ret_valid[3]),
        .ret_hit    (ret_hit[3]),
        .ret_data   (ret_data[63:48]),
        .qst_full   (bank_qst_full[63:48]),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .scan_in    (scan_in[18:15]),
        .scan_out   (scan_out[18:15])
    );

    // MISS PARTITION
    ptc_miss u_miss (
        .clk         (clk),
        .rst_n       (partition_rst_n),
        .aclk        (aclk),
        .arst_n      (axi_rst_n),
        .aresetn     (aresetn),
        .dsp0_valid  (dsp0_valid),
        .dsp0_op     (dsp0_op),
        .dsp0_bank   (dsp0_bank),
        .dsp0_vrf    (dsp0_vrf),
        .dsp0_root   (dsp0_root),
        .dsp0_index  (dsp0_index),
        .dsp0_class  (dsp0_class),
        .dsp0_mask   (dsp0_mask),
        .dsp1_valid  (dsp1_valid),
        .dsp1_op     (dsp1_op),
        .dsp1_bank   (dsp1_bank),
        .dsp1_vrf    (dsp1_vrf),
        .dsp1_root   (dsp1_root),
        .dsp1_index  (dsp1_index),
        .dsp1_class  (dsp1_class),
        .dsp1_mask   (dsp1_mask),
        .mrq0_valid  (mrq0_valid),
        .mrq0_vrf    (mrq0_vrf),
        .mrq0_root   (mrq0_root),
        .mrq0_index  (mrq0_index),
        .mrq0_lane   (mrq0_lane),
        .mrq0_seq    (mrq0_seq),
        .mrq0_class  (mrq0_class),
        .mrq0_len    (mrq0_len),
        .mrq1_valid  (mrq1_valid),
        .mrq1_vrf    (mrq1_vrf),
        .mrq1_root   (mrq1_root),
        .mrq1_index  (mrq1_index),
        .mrq1_lane   (mrq1_lane),
        .mrq1_seq    (mrq1_seq),
        .mrq1_class  (mrq1_class),
        .mrq1_len    (mrq1_len),
        .mrs_valid   (mrs_valid),
        .mrs_ready   (mrs_ready),
        .mrs_lane    (mrs_lane),
        .mrs_seq     (mrs_seq),
        .mrs_nexthop (mrs_nexthop),
        .mrs_flags   (mrs_flags),
        .frq_valid   (frq_valid),
        .frq_op      (frq_op),
        .frq_bank    (frq_bank),
        .frq_vrf     (frq_vrf),
        .frq_root    (frq_root),
        .frq_class   (frq_class),
        .frq_beat    (frq_beat),
        .frq_stale   (frq_stale),
        .frq_grant   (frq_grant),
        .fil_data    (fil_data),
        .mst_hold    (mst_hold),
        .mst_ready   (mst_ready),
        .qst_full    (qst_full),
        .axi_arvalid (axi_arvalid),
        .axi_arready (axi_arready),
        .axi_arid    (axi_arid),
        .axi_araddr  (axi_araddr),
        .axi_arlen   (axi_arlen),
        .axi_arsize  (axi_arsize),
        .axi_arburst (axi_arburst),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (axi_rready),
        .axi_rid     (axi_rid),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .axi_rlast   (axi_rlast),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .scan_in     (scan_in[23:19]),
        .scan_out    (scan_out[23:19])
    );

    // RETURNS AND MISSES
    wire         lane0_prefix_valid;
    wire         lane0_prefix_error;
    wire         lane0_main_expected;
    wire         lane0_main_valid;
    wire [7:0]   lane0_main_seq;
    wire [19:0]  lane0_main_data;
    wire         lane1_prefix_valid;
    wire         lane1_prefix_error;
    wire         lane1_main_expected;
    wire         lane1_main_valid;
    wire [7:0]   lane1_main_seq;
    wire [19:0]  lane1_main_data;

    ptc_top_return u_return (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .port_rst_n          (rst_n),
        .scan_en             (scan_en),
        .slot0_lookup        (slot0_lookup),
        .slot0_result        (slot0_result),
        .slot0_prefix        (slot0_prefix),
        .slot0_error         (slot0_error),
        .slot0_prefix_error  (slot0_prefix_error),
        .slot0_lane          (slot0_lane),
        .slot0_seq           (slot0_seq),
        .slot0_len           (slot0_len),
        .slot0_held          (slot0_held),
        .slot0_bank          (dsp0_bank),
        .slot0_vrf           (dsp0_vrf),
        .slot0_root          (dsp0_root),
        .slot0_index         (dsp0_index),
        .slot0_class         (dsp0_class),
        .slot1_lookup        (slot1_lookup),
        .slot1_result        (slot1_result),
        .slot1_prefix        (slot1_prefix),
        .slot1_error         (slot1_error),
        .slot1_prefix_error  (slot1_prefix_error),
        .slot1_lane          (slot1_lane),
        .slot1_seq           (slot1_seq),
        .slot1_len           (slot1_len),
        .slot1_held          (slot1_held),
        .slot1_bank          (dsp1_bank),
        .slot1_vrf           (dsp1_vrf),
        .slot1_root          (dsp1_root),
        .slot1_index         (dsp1_index),
        .slot1_class         (dsp1_class),
        .ret_valid           (ret_valid),
        .ret_hit             (ret_hit),
        .ret_data            (ret_data),
        .lane0_prefix_valid  (lane0_prefix_valid),
        .lane0_prefix_error  (lane0_prefix_error),
        .lane0_main_expected (lane0_main_expected),
        .lane0_main_valid    (lane0_main_valid),
        .lane0_main_seq      (lane0_main_seq),
        .lane0_main_data     (lane0_main_data),
        .lane1_prefix_valid  (lane1_prefix_valid),
        .lane1_prefix_error  (lane1_prefix_error),
        .lane1_main_expected (lane1_main_expected),
        .lane1_main_valid    (lane1_main_valid),
        .lane1_main_seq      (lane1_main_seq),
        .lane1_main_data     (lane1_main_data),
        .mrq0_valid          (mrq0_valid),
        .mrq0_vrf            (mrq0_vrf),
        .mrq0_root           (mrq0_root),
        .mrq0_index          (mrq0_index),
        .mrq0_lane           (mrq0_lane),
        .mrq0_seq            (mrq0_seq),
        .mrq0_class          (mrq0_class),
        .mrq0_len            (mrq0_len),
        .mrq1_valid          (mrq1_valid),
        .mrq1_vrf            (mrq1_vrf),
        .mrq1_root           (mrq1_root),
        .mrq1_index          (mrq1_index),
        .mrq1_lane           (mrq1_lane),
        .mrq1_seq            (mrq1_seq),
        .mrq1_class          (mrq1_class),
        .mrq1_len            (mrq1_len),
        .lane0_held_hit      (lane0_held_hit),
        .lane0_retry_push    (lane0_retry_push),
        .lane0_retry_record  (lane0_retry_record),
        .lane1_held_hit      (lane1_held_hit),
        .lane1_retry_push    (lane1_retry_push),
        .lane1_retry_record  (lane1_retry_record)
    );

    // MISS ANSWERS
    wire         answer_valid;
    wire         answer_lane;
    wire [7:0]   answer_seq;
    wire [19:0]  answer_data;
    wire         answer0_accept;
    wire         answer1_accept;

    ptc_top_answer u_answer (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .mrs_valid   (mrs_valid),
        .mrs_ready   (mrs_ready),
        .mrs_lane    (mrs_lane),
        .mrs_seq     (mrs_seq),
        .mrs_nexthop (mrs_nexthop),
        .mrs_flags   (mrs_flags),
        .head_valid  (answer_valid),
        .head_lane   (answer_lane),
        .head_seq    (answer_seq),
        .head_data   (answer_data),
        .head_accept (answer_lane ? answer1_accept : answer0_accept)
    );

    // COMPLETION, LANE 0
    wire         cbuf_l0_even_write;
    wire [6:0]   cbuf_l0_even_write_address;
    wire [63:0]  cbuf_l0_even_write_data;
    wire         cbuf_l0_even_read;
    wire [6:0]   cbuf_l0_even_read_address;
    wire [63:0]  cbuf_l0_even_read_data;
    wire         cbuf_l0_odd_write;
    wire [6:0]   cbuf_l0_odd_write_address;
    wire [63:0]  cbuf_l0_odd_write_data;
    wire         cbuf_l0_odd_read;
    wire [6:0]   cbuf_l0_odd_read_address;
    wire [63:0]  cbuf_l0_odd_read_data;

    ptc_top_completion u_completion0 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .port_rst_n         (rst_n),
        .scan_en            (scan_en),
        .prefix_valid       (lane0_prefix_valid),
        .prefix_error       (lane0_prefix_error),
        .main_expected      (lane0_main_expected),
        .main_valid         (lane0_main_valid),
        .main_seq           (lane0_main_seq),
        .main_data          (lane0_main_data),
        .answer_valid       (answer_valid & !answer_lane),
        .answer_seq         (answer_seq),
        .answer_data        (answer_data),
        .answer_accept      (answer0_accept),
        .even_write         (cbuf_l0_even_write),
        .even_write_address (cbuf_l0_even_write_address),
        .even_write_data    (cbuf_l0_even_write_data),
        .even_read          (cbuf_l0_even_read),
        .even_read_address  (cbuf_l0_even_read_address),
        .even_read_data     (cbuf_l0_even_read_data),
        .odd_write          (cbuf_l0_odd_write),
        .odd_write_address  (cbuf_l0_odd_write_address),
        .odd_write_data     (cbuf_l0_odd_write_data),
        .odd_read           (cbuf_l0_odd_read),
        .odd_read_address   (cbuf_l0_odd_read_address),
        .odd_read_data      (cbuf_l0_odd_read_data),
        .release_seq        (lane0_release_seq),
        .rs_valid           (rs0_valid),
        .rs_nexthop         (rs0_nexthop),
        .rs_flags           (rs0_flags)
    );

    ptc_rf_128x64 u_cbuf_l0_even (
        .clk           (clk),
        .write         (cbuf_l0_even_write),
        .write_address (cbuf_l0_even_write_address),
        .write_data    (cbuf_l0_even_write_data),
        .read          (cbuf_l0_even_read),
        .read_address  (cbuf_l0_even_read_address),
        .read_data     (cbuf_l0_even_read_data)
    );

    ptc_rf_128x64 u_cbuf_l0_odd (
        .clk           (clk),
        .write         (cbuf_l0_odd_write),
        .write_address (cbuf_l0_odd_write_address),
        .write_data    (cbuf_l0_odd_write_data),
        .read          (cbuf_l0_odd_read),
        .read_address  (cbuf_l0_odd_read_address),
        .read_data     (cbuf_l0_odd_read_data)
    );

    // COMPLETION, LANE 1
    wire         cbuf_l1_even_write;
    wire [6:0]   cbuf_l1_even_write_address;
    wire [63:0]  cbuf_l1_even_write_data;
    wire         cbuf_l1_even_read;
    wire [6:0]   cbuf_l1_even_read_address;
    wire [63:0]  cbuf_l1_even_read_data;
    wire         cbuf_l1_odd_write;
    wire [6:0]   cbuf_l1_odd_write_address;
    wire [63:0]  cbuf_l1_odd_write_data;
    wire         cbuf_l1_odd_read;
    wire [6:0]   cbuf_l1_odd_read_address;
    wire [63:0]  cbuf_l1_odd_read_data;

    ptc_top_completion u_completion1 (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .port_rst_n         (rst_n),
        .scan_en            (scan_en),
        .prefix_valid       (lane1_prefix_valid),
        .prefix_error       (lane1_prefix_error),
        .main_expected      (lane1_main_expected),
        .main_valid         (lane1_main_valid),
        .main_seq           (lane1_main_seq),
        .main_data          (lane1_main_data),
        .answer_valid       (answer_valid & answer_lane),
        .answer_seq         (answer_seq),
        .answer_data        (answer_data),
        .answer_accept      (answer1_accept),
        .even_write         (cbuf_l1_even_write),
        .even_write_address (cbuf_l1_even_write_address),
        .even_write_data    (cbuf_l1_even_write_data),
        .even_read          (cbuf_l1_even_read),
        .even_read_address  (cbuf_l1_even_read_address),
        .even_read_data     (cbuf_l1_even_read_data),
        .odd_write          (cbuf_l1_odd_write),
        .odd_write_address  (cbuf_l1_odd_write_address),
        .odd_write_data     (cbuf_l1_odd_write_data),
        .odd_read           (cbuf_l1_odd_read),
        .odd_read_address   (cbuf_l1_odd_read_address),
        .odd_read_data      (cbuf_l1_odd_read_data),
        .release_seq        (lane1_release_seq),
        .rs_valid           (rs1_valid),
        .rs_nexthop         (rs1_nexthop),
        .rs_flags           (rs1_flags)
    );

    ptc_rf_128x64 u_cbuf_l1_even (
        .clk           (clk),
        .write         (cbuf_l1_even_write),
        .write_address (cbuf_l1_even_write_address),
        .write_data    (cbuf_l1_even_write_data),
        .read          (cbuf_l1_even_read),
        .read_address  (cbuf_l1_even_read_address),
        .read_data     (cbuf_l1_even_read_data)
    );

    ptc_rf_128x64 u_cbuf_l1_odd (
        .clk           (clk),
        .write         (cbuf_l1_odd_write),
        .write_address (cbuf_l1_odd_write_address),
        .write_data    (cbuf_l1_odd_write_data),
        .read          (cbuf_l1_odd_read),
        .read_address  (cbuf_l1_odd_read_address),
        .read_data     (cbuf_l1_odd_read_data)
    );

    // SCAN
    // The top chains are inserted by the flow.
    assign scan_out[2:0] = 3'b000;

endmodule

