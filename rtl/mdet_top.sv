// Manul-DET top. The ingress spine deals Gram matrices and REs to the eight
// partition instances by group, the egress spine merges their results, and
// the top's ring node sits at hop 0 ahead of u_part0 to u_part7. Scan chains
// pass through the instances in ring order.
module mdet_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [8:0]   scan_in,
    output logic [8:0]   scan_out,

    input  logic         gram_valid,
    output logic         gram_ready,
    input  logic [127:0] gram_data,
    input  logic [5:0]   gram_grp,
    input  logic [3:0]   gram_beat,
    input  logic [1:0]   gram_slot,

    input  logic         re_valid,
    output logic         re_ready,
    input  logic [255:0] re_data,
    input  logic [11:0]  re_sc,
    input  logic [3:0]   re_sym,
    input  logic [1:0]   re_slot,

    output logic         det_valid,
    input  logic         det_ready,
    output logic [255:0] det_data,
    output logic [95:0]  det_sinr,
    output logic [11:0]  det_sc,
    output logic [3:0]   det_sym,
    output logic [1:0]   det_slot,

    input  logic         ring_in_valid,
    input  logic [15:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [15:0]  ring_out_data
);

    logic        core_reset;
    logic        ring_reset;
    logic        core_enable;
    logic [23:0] unused_lambda;
    logic        unused_lambda_ready;

    logic       event_re;
    logic       event_matrix;
    logic       event_drop;
    logic [3:0] event_error;

    logic [7:0]        part_gram_valid;
    logic [7:0]        part_gram_ready;
    logic [3:0][127:0] pair_gram_data;
    logic [3:0][2:0]   pair_gram_grp;
    logic [3:0][3:0]   pair_gram_beat;
    logic [3:0][1:0]   pair_gram_slot;

    logic [7:0]        part_re_valid;
    logic [7:0]        part_re_ready;
    logic [3:0]        pair_re_mark;
    logic [3:0][255:0] pair_re_data;
    logic [3:0][2:0]   pair_re_grp;
    logic [3:0][11:0]  pair_re_sc;
    logic [3:0][3:0]   pair_re_sym;
    logic [3:0][1:0]   pair_re_slot;

    logic [7:0]        part_det_valid;
    logic [7:0]        part_det_ready;
    logic [7:0][255:0] part_det_data;
    logic [7:0][95:0]  part_det_sinr;
    logic [7:0][11:0]  part_det_sc;
    logic [7:0][3:0]   part_det_sym;
    logic [7:0][1:0]   part_det_slot;

    // Ring and scan links, index i enters u_part<i>
    logic [8:0]       ring_valid;
    logic [8:0][15:0] ring_data;
    logic [8:0][8:0]  scan_chain;

    // Resets
    reset_sync u_core_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .reset     (core_reset)
    );

    reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n     (ring_rst_n),
        .scan_mode (scan_mode),
        .reset     (ring_reset)
    );

    // Registers at hop 0
    ring_node #(
        .TOP (1'b1)
    ) u_ring_node (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .clk            (clk),
        .core_reset     (core_reset),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_valid[0]),
        .ring_out_data  (ring_data[0]),
        .core_enable    (core_enable),
        .core_lambda    (unused_lambda),
        .core_lambda_ready (unused_lambda_ready),
        .event_re       (event_re),
        .event_matrix   (event_matrix),
        .event_drop     (event_drop),
        .event_error    (event_error)
    );

    assign ring_out_valid = ring_valid[8];
    assign ring_out_data = ring_data[8];

    assign scan_chain[0] = scan_in;
    assign scan_out = scan_chain[8];

    // Spines
    ingress_spine u_ingress_spine (
        .clk             (clk),
        .reset           (core_reset),
        .enable          (core_enable),
        .gram_valid      (gram_valid),
        .gram_ready      (gram_ready),
        .gram_data       (gram_data),
        .gram_grp        (gram_grp),
        .gram_beat       (gram_beat),
        .gram_slot       (gram_slot),
        .re_valid        (re_valid),
        .re_ready        (re_ready),
        .re_data         (re_data),
        .re_sc           (re_sc),
        .re_sym          (re_sym),
        .re_slot         (re_slot),
        .part_gram_valid (part_gram_valid),
        .part_gram_ready (part_gram_ready),
        .pair_gram_data  (pair_gram_data),
        .pair_gram_grp   (pair_gram_grp),
        .pair_gram_beat  (pair_gram_beat),
        .pair_gram_slot  (pair_gram_slot),
        .part_re_valid   (part_re_valid),
        .part_re_ready   (part_re_ready),
        .pair_re_mark    (pair_re_mark),
        .pair_re_data    (pair_re_data),
        .pair_re_grp     (pair_re_grp),
        .pair_re_sc      (pair_re_sc),
        .pair_re_sym     (pair_re_sym),
        .pair_re_slot    (pair_re_slot),
        .event_re        (event_re),
        .event_matrix    (event_matrix),
        .event_drop      (event_drop),
        .event_error     (event_error)
    );

    egress_spine u_egress_spine (
        .clk            (clk),
        .reset          (core_reset),
        .scan_en        (scan_en),
        .part_det_valid (part_det_valid),
        .part_det_ready (part_det_ready),
        .part_det_data  (part_det_data),
        .part_det_sinr  (part_det_sinr),
        .part_det_sc    (part_det_sc),
        .part_det_sym   (part_det_sym),
        .part_det_slot  (part_det_slot),
        .det_valid      (det_valid),
        .det_ready      (det_ready),
        .det_data       (det_data),
        .det_sinr       (det_sinr),
        .det_sc         (det_sc),
        .det_sym        (det_sym),
        .det_slot       (det_slot)
    );

    // Partitions, pair p is u_part<2p> and u_part<2p + 1>

    mdet_part u_part0 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_chain[0]),
        .scan_out       (scan_chain[1]),
        .gram_valid     (part_gram_valid[0]),
        .gram_ready     (part_gram_ready[0]),
        .gram_data      (pair_gram_data[0]),
        .gram_grp       (pair_gram_grp[0]),
        .gram_beat      (pair_gram_beat[0]),
        .gram_slot      (pair_gram_slot[0]),
        .re_valid       (part_re_valid[0]),
        .re_ready       (part_re_ready[0]),
        .re_mark        (pair_re_mark[0]),
        .re_data        (pair_re_data[0]),
        .re_grp         (pair_re_grp[0]),
        .re_sc          (pair_re_sc[0]),
        .re_sym         (pair_re_sym[0]),
        .re_slot        (pair_re_slot[0]),
        .det_valid      (part_det_valid[0]),
        .det_ready      (part_det_ready[0]),
        .det_data       (part_det_data[0]),
        .det_sinr       (part_det_sinr[0]),
        .det_sc         (part_det_sc[0]),
        .det_sym        (part_det_sym[0]),
        .det_slot       (part_det_slot[0]),
        .ring_in_valid  (ring_valid[0]),
        .ring_in_data   (ring_data[0]),
        .ring_out_valid (ring_valid[1]),
        .ring_out_data  (ring_data[1])
    );

    mdet_part u_part1 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_chain[1]),
        .scan_out       (scan_chain[2]),
        .gram_valid     (part_gram_valid[1]),
        .gram_ready     (part_gram_ready[1]),
        .gram_data      (pair_gram_data[0]),
        .gram_grp       (pair_gram_grp[0]),
        .gram_beat      (pair_gram_beat[0]),
        .gram_slot      (pair_gram_slot[0]),
        .re_valid       (part_re_valid[1]),
        .re_ready       (part_re_ready[1]),
        .re_mark        (pair_re_mark[0]),
        .re_data        (pair_re_data[0]),
        .re_grp         (pair_re_grp[0]),
        .re_sc          (pair_re_sc[0]),
        .re_sym         (pair_re_sym[0]),
        .re_slot        (pair_re_slot[0]),
        .det_valid      (part_det_valid[1]),
        .det_ready      (part_det_ready[1]),
        .det_data       (part_det_data[1]),
        .det_sinr       (part_det_sinr[1]),
        .det_sc         (part_det_sc[1]),
        .det_sym        (part_det_sym[1]),
        .det_slot       (part_det_slot[1]),
        .ring_in_valid  (ring_valid[1]),
        .ring_in_data   (ring_data[1]),
        .ring_out_valid (ring_valid[2]),
        .ring_out_data  (ring_data[2])
    );

    mdet_part u_part2 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_chain[2]),
        .scan_out       (scan_chain[3]),
        .gram_valid     (part_gram_valid[2]),
        .gram_ready     (part_gram_ready[2]),
        .gram_data      (pair_gram_data[1]),
        .gram_grp       (pair_gram_grp[1]),
        .gram_beat      (pair_gram_beat[1]),
        .gram_slot      (pair_gram_slot[1]),
        .re_valid       (part_re_valid[2]),
        .re_ready       (part_re_ready[2]),
        .re_mark        (pair_re_mark[1]),
        .re_data        (pair_re_data[1]),
        .re_grp         (pair_re_grp[1]),
        .re_sc          (pair_re_sc[1]),
        .re_sym         (pair_re_sym[1]),
        .re_slot        (pair_re_slot[1]),
        .det_valid      (part_det_valid[2]),
        .det_ready      (part_det_ready[2]),
        .det_data       (part_det_data[2]),
        .det_sinr       (part_det_sinr[2]),
        .det_sc         (part_det_sc[2]),
        .det_sym        (part_det_sym[2]),
        .det_slot       (part_det_slot[2]),
        .ring_in_valid  (ring_valid[2]),
        .ring_in_data   (ring_data[2]),
        .ring_out_valid (ring_valid[3]),
        .ring_out_data  (ring_data[3])
    );

    mdet_part u_part3 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_chain[3]),
        .scan_out       (scan_chain[4]),
        .gram_valid     (part_gram_valid[3]),
        .gram_ready     (part_gram_ready[3]),
        .gram_data      (pair_gram_data[1]),
        .gram_grp       (pair_gram_grp[1]),
        .gram_beat      (pair_gram_beat[1]),
        .gram_slot      (pair_gram_slot[1]),
        .re_valid       (part_re_valid[3]),
        .re_ready       (part_re_ready[3]),
        .re_mark        (pair_re_mark[1]),
        .re_data        (pair_re_data[1]),
        .re_grp         (pair_re_grp[1]),
        .re_sc          (pair_re_sc[1]),
        .re_sym         (pair_re_sym[1]),
        .re_slot        (pair_re_slot[1]),
        .det_valid      (part_det_valid[3]),
        .det_ready      (part_det_ready[3]),
        .det_data       (part_det_data[3]),
        .det_sinr       (part_det_sinr[3]),
        .det_sc         (part_det_sc[3]),
        .det_sym        (part_det_sym[3]),
        .det_slot       (part_det_slot[3]),
        .ring_in_valid  (ring_valid[3]),
        .ring_in_data   (ring_data[3]),
        .ring_out_valid (ring_valid[4]),
        .ring_out_data  (ring_data[4])
    );

    mdet_part u_part4 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_chain[4]),
        .scan_out       (scan_chain[5]),
        .gram_valid     (part_gram_valid[4]),
        .gram_ready     (part_gram_ready[4]),
        .gram_data      (pair_gram_data[2]),
        .gram_grp       (pair_gram_grp[2]),
        .gram_beat      (pair_gram_beat[2]),
        .gram_slot      (pair_gram_slot[2]),
        .re_valid       (part_re_valid[4]),
        .re_ready       (part_re_ready[4]),
        .re_mark        (pair_re_mark[2]),
        .re_data        (pair_re_data[2]),
        .re_grp         (pair_re_grp[2]),
        .re_sc          (pair_re_sc[2]),
        .re_sym         (pair_re_sym[2]),
        .re_slot        (pair_re_slot[2]),
        .det_valid      (part_det_valid[4]),
        .det_ready      (part_det_ready[4]),
        .det_data       (part_det_data[4]),
        .det_sinr       (part_det_sinr[4]),
        .det_sc         (part_det_sc[4]),
        .det_sym        (part_det_sym[4]),
        .det_slot       (part_det_slot[4]),
        .ring_in_valid  (ring_valid[4]),
        .ring_in_data   (ring_data[4]),
        .ring_out_valid (ring_valid[5]),
        .ring_out_data  (ring_data[5])
    );

    mdet_part u_part5 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_chain[5]),
        .scan_out       (scan_chain[6]),
        .gram_valid     (part_gram_valid[5]),
        .gram_ready     (part_gram_ready[5]),
        .gram_data      (pair_gram_data[2]),
        .gram_grp       (pair_gram_grp[2]),
        .gram_beat      (pair_gram_beat[2]),
        .gram_slot      (pair_gram_slot[2]),
        .re_valid       (part_re_valid[5]),
        .re_ready       (part_re_ready[5]),
        .re_mark        (pair_re_mark[2]),
        .re_data        (pair_re_data[2]),
        .re_grp         (pair_re_grp[2]),
        .re_sc          (pair_re_sc[2]),
        .re_sym         (pair_re_sym[2]),
        .re_slot        (pair_re_slot[2]),
        .det_valid      (part_det_valid[5]),
        .det_ready      (part_det_ready[5]),
        .det_data       (part_det_data[5]),
        .det_sinr       (part_det_sinr[5]),
        .det_sc         (part_det_sc[5]),
        .det_sym        (part_det_sym[5]),
        .det_slot       (part_det_slot[5]),
        .ring_in_valid  (ring_valid[5]),
        .ring_in_data   (ring_data[5]),
        .ring_out_valid (ring_valid[6]),
        .ring_out_data  (ring_data[6])
    );

    mdet_part u_part6 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_chain[6]),
        .scan_out       (scan_chain[7]),
        .gram_valid     (part_gram_valid[6]),
        .gram_ready     (part_gram_ready[6]),
        .gram_data      (pair_gram_data[3]),
        .gram_grp       (pair_gram_grp[3]),
        .gram_beat      (pair_gram_beat[3]),
        .gram_slot      (pair_gram_slot[3]),
        .re_valid       (part_re_valid[6]),
        .re_ready       (part_re_ready[6]),
        .re_mark        (pair_re_mark[3]),
        .re_data        (pair_re_data[3]),
        .re_grp         (pair_re_grp[3]),
        .re_sc          (pair_re_sc[3]),
        .re_sym         (pair_re_sym[3]),
        .re_slot        (pair_re_slot[3]),
        .det_valid      (part_det_valid[6]),
        .det_ready      (part_det_ready[6]),
        .det_data       (part_det_data[6]),
        .det_sinr       (part_det_sinr[6]),
        .det_sc         (part_det_sc[6]),
        .det_sym        (part_det_sym[6]),
        .det_slot       (part_det_slot[6]),
        .ring_in_valid  (ring_valid[6]),
        .ring_in_data   (ring_data[6]),
        .ring_out_valid (ring_valid[7]),
        .ring_out_data  (ring_data[7])
    );

    mdet_part u_part7 (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_chain[7]),
        .scan_out       (scan_chain[8]),
        .gram_valid     (part_gram_valid[7]),
        .gram_ready     (part_gram_ready[7]),
        .gram_data      (pair_gram_data[3]),
        .gram_grp       (pair_gram_grp[3]),
        .gram_beat      (pair_gram_beat[3]),
        .gram_slot      (pair_gram_slot[3]),
        .re_valid       (part_re_valid[7]),
        .re_ready       (part_re_ready[7]),
        .re_mark        (pair_re_mark[3]),
        .re_data        (pair_re_data[3]),
        .re_grp         (pair_re_grp[3]),
        .re_sc          (pair_re_sc[3]),
        .re_sym         (pair_re_sym[3]),
        .re_slot        (pair_re_slot[3]),
        .det_valid      (part_det_valid[7]),
        .det_ready      (part_det_ready[7]),
        .det_data       (part_det_data[7]),
        .det_sinr       (part_det_sinr[7]),
        .det_sc         (part_det_sc[7]),
        .det_sym        (part_det_sym[7]),
        .det_slot       (part_det_slot[7]),
        .ring_in_valid  (ring_valid[7]),
        .ring_in_data   (ring_data[7]),
        .ring_out_valid (ring_valid[8]),
        .ring_out_data  (ring_data[8])
    );

endmodule
