// Soft-output 4x4 MIMO detector. Vectors and channel estimates enter on the
// west edge, LLR beats leave on the east edge, and the register ring runs on
// its own clock on the north edge. Each unit sits behind a coarse clock gate
// that opens for work, for its inputs and during reset.
module mdet #(
  parameter int K = 4
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         sym_valid,
  input  logic [127:0] sym_data,
  output logic         sym_ready,

  input  logic         chan_valid,
  input  logic [127:0] chan_data,
  output logic         chan_ready,

  output logic         llr_valid,
  output logic [47:0]  llr_data,
  output logic         llr_last,
  input  logic         llr_ready,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic core_rst_n;
  logic ring_rst_ring_n;
  logic ring_rst_core_n;

  mdet_reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_rst_n)
  );

  mdet_reset_sync u_ring_reset (
    .clk          (ring_clk),
    .reset_n      (ring_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (ring_rst_ring_n)
  );

  mdet_reset_sync u_ring_reset_core (
    .clk          (clk),
    .reset_n      (ring_rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (ring_rst_core_n)
  );

  // The ring reset, in each of its domains, passes two ordinary flops
  // before its synchronous uses, like the core reset.
  logic ring_rst_ring_q_n;
  logic node_rst_n;
  logic ring_rst_core_q_n;
  logic mailbox_rst_n;

  always_ff @(posedge ring_clk) begin
    ring_rst_ring_q_n <= ring_rst_ring_n;
    node_rst_n <= ring_rst_ring_q_n;
  end

  always_ff @(posedge clk) begin
    ring_rst_core_q_n <= ring_rst_core_n;
    mailbox_rst_n <= ring_rst_core_q_n;
  end

  // clock gates
  logic test_enable;
  logic in_reset;

  assign test_enable = scan_en | test_mode;

  // The synchronizers assert at any point of the cycle, so their outputs
  // pass through two ordinary flops before any synchronous use: a shared
  // first stage here, and then a registered copy for each unit, for the
  // clock-gate enables, for the register file and for the port gates, so
  // that each net drives only a few flops. Assertion is then synchronous
  // too, and a flop that samples the falling edge late settles before the
  // second stage uses it. The synchronizer holds the reset for at least two
  // edges, so every unit still gets an open edge while its copy is low.
  logic vec_buf_rst_n;
  logic preproc_rst_n;
  logic mat_ring_rst_n;
  logic dispatch_rst_n;
  logic rotate_rst_n;
  logic tree_rst_n;
  logic llr_rst_n;
  logic llr_buf_rst_n;
  logic llr_out_rst_n;

  logic core_rst_q_n;
  logic regs_rst_n;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    core_rst_q_n <= core_rst_n;
  end

  // Synthesis would merge these equal registers into one, which is the
  // fanout they are there to split, so each block is kept.
  (* keep *)
  always_ff @(posedge clk) begin
    in_reset <= ~core_rst_q_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    regs_rst_n <= core_rst_q_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    port_rst_n <= core_rst_q_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    vec_buf_rst_n <= core_rst_q_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    preproc_rst_n <= core_rst_q_n;
  end

  // The preprocessor's stages, shared square root, shared divider and lanes
  // each take a copy of their own: with one copy for the whole unit, the
  // routed run p11 missed setup by 223.1 ps at SS from that copy through a
  // chain of eleven buffers across the unit into a stage's control logic.
  // The copies sit at the same depth as preproc_rst_n, so the whole unit
  // leaves reset in the same cycle.
  logic [7:0] preproc_part_rst_n;

  for (genvar k = 0; k < 8; k++) begin : g_preproc_rst
    (* keep *)
    always_ff @(posedge clk) begin
      preproc_part_rst_n[k] <= core_rst_q_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    mat_ring_rst_n <= core_rst_q_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    dispatch_rst_n <= core_rst_q_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    rotate_rst_n <= core_rst_q_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    tree_rst_n <= core_rst_q_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    llr_rst_n <= core_rst_q_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    llr_buf_rst_n <= core_rst_q_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    llr_out_rst_n <= core_rst_q_n;
  end

  logic vec_buf_idle;
  logic preproc_idle;
  logic mat_ring_idle;
  logic dispatch_idle;
  logic rotate_idle;
  logic tree_idle;
  logic llr_idle;
  logic llr_buf_idle;
  logic llr_out_idle;

  logic vec_buf_clk;
  logic preproc_clk;
  logic mat_ring_clk;
  logic dispatch_clk;
  logic rotate_clk;
  logic tree_clk;
  logic llr_clk;
  logic llr_buf_clk;
  logic llr_out_clk;

  // unit links
  logic          unit_sym_ready;
  logic          unit_chan_ready;
  logic          unit_llr_valid;

  logic          vec_valid;
  logic [112:0]  vec_data;
  logic          vec_pop;
  logic          vec_empty;

  logic          ent_valid;
  logic [1023:0] ent_data;
  logic          ent_ready;
  logic          ring_full;
  logic          ring_empty;
  logic          ent_avail;
  logic          ent_read;
  logic [684:0]  ent_data_out;
  logic          ent_release;
  logic          entry_written;

  logic [15:0]   tau1;
  logic [15:0]   tau2;
  logic [15:0]   tau3;
  logic          full_tree;

  logic          rot_start;
  logic [111:0]  rot_vec;
  logic [684:0]  rot_entry;

  logic          tree_start;
  logic [300:0]  tree_entry;
  logic          yt_valid;
  logic [1:0]    yt_layer;
  logic [15:0]   yt_re;
  logic [15:0]   yt_im;

  logic          srv_valid;
  logic [K*16-1:0] srv_metric;
  logic [K*24-1:0] srv_symbol;
  logic [K-1:0]  srv_live;
  logic [127:0]  srv_estimate;
  logic [44:0]   srv_params;

  logic          beat_valid;
  logic [47:0]   beat_data;
  logic          beat_last;
  logic [8:0]    buf_free;
  logic          llr_buf_empty;

  logic          out_valid;
  logic [48:0]   out_data;
  logic          out_take;
  logic          vector_sent;

  logic          mb_req_toggle;
  logic          mb_write;
  logic [6:0]    mb_addr;
  logic [7:0]    mb_wdata;
  logic          mb_ack_toggle;
  logic [7:0]    mb_rdata;
  logic [1:0]    mb_status;

  // After the clock tree an ICG's clock pin is earlier than the registers
  // behind it, so every enable comes from flops through a gate or two and no
  // input port reaches one. The symbol and channel pin registers
  // and the matrix ring's offer flop run on the free clock, so each unit wakes
  // up on a flop of its own.
  // A pop needs no term of its own, because it only comes while the buffer
  // shows a vector.
  mdet_clock_gate u_vec_buf_gate (
    .clk         (clk),
    .enable      (~vec_buf_idle | in_reset),
    .test_enable (test_enable),
    .gated_clk   (vec_buf_clk)
  );

  // The preprocessor's idle flag is decoded from its state, so the gate
  // takes a registered copy. The unit can only leave idle on a beat from the
  // pin register, so the copy, ORed with the beat of this cycle and of the
  // last, covers every cycle in which it is busy.
  logic chan_held;
  logic chan_passed;
  logic preproc_busy;

  always_ff @(posedge clk) begin
    preproc_busy <= ~preproc_idle;
  end

  mdet_clock_gate u_preproc_gate (
    .clk         (clk),
    .enable      (preproc_busy | chan_held | chan_passed | in_reset),
    .test_enable (test_enable),
    .gated_clk   (preproc_clk)
  );

  mdet_clock_gate u_mat_ring_gate (
    .clk         (clk),
    .enable      (~mat_ring_idle | ent_read | ent_release | in_reset),
    .test_enable (test_enable),
    .gated_clk   (mat_ring_clk)
  );

  mdet_clock_gate u_dispatch_gate (
    .clk         (clk),
    .enable      (~dispatch_idle | vec_valid | beat_valid | in_reset),
    .test_enable (test_enable),
    .gated_clk   (dispatch_clk)
  );

  mdet_clock_gate u_rotate_gate (
    .clk         (clk),
    .enable      (~rotate_idle | rot_start | in_reset),
    .test_enable (test_enable),
    .gated_clk   (rotate_clk)
  );

  mdet_clock_gate u_tree_gate (
    .clk         (clk),
    .enable      (~tree_idle | tree_start | in_reset),
    .test_enable (test_enable),
    .gated_clk   (tree_clk)
  );

  mdet_clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (~llr_idle | srv_valid | in_reset),
    .test_enable (test_enable),
    .gated_clk   (llr_clk)
  );

  // out_take needs no term of its own: it pulls either a stored beat, while
  // the buffer is not idle, or the beat of this cycle.
  mdet_clock_gate u_llr_buf_gate (
    .clk         (clk),
    .enable      (~llr_buf_idle | beat_valid | in_reset),
    .test_enable (test_enable),
    .gated_clk   (llr_buf_clk)
  );

  mdet_clock_gate u_llr_out_gate (
    .clk         (clk),
    .enable      (~llr_out_idle | out_valid | in_reset),
    .test_enable (test_enable),
    .gated_clk   (llr_out_clk)
  );

  // west: symbols
  mdet_vec_buf u_vec_buf (
    .clk        (vec_buf_clk),
    .pin_clk    (clk),
    .rst_n      (vec_buf_rst_n),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .sym_ready  (unit_sym_ready),
    .vec_valid  (vec_valid),
    .vec_data   (vec_data),
    .vec_pop    (vec_pop),
    .empty      (vec_empty),
    .idle       (vec_buf_idle)
  );

  // west: channel estimates
  // A pin register on the free clock passes each beat on in the next cycle
  // and holds it while the preprocessor is not ready, so chan_ready stays
  // open while it is empty. The register takes its beat under the registered
  // reset copy, not the port gate, which falls at any point of the cycle.
  logic [127:0] chan_word;
  logic         chan_open;

  assign chan_open = ~chan_held | unit_chan_ready;

  always_ff @(posedge clk) begin
    if (!preproc_rst_n) begin
      chan_held <= 1'b0;
      chan_passed <= 1'b0;
    end else begin
      chan_held <= (chan_valid & chan_open & port_rst_n) | (chan_held & ~unit_chan_ready);
      chan_passed <= chan_held & unit_chan_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (chan_open) begin
      chan_word <= chan_data;
    end
  end

  mdet_preproc u_preproc (
    .clk        (preproc_clk),
    .rst_n      (preproc_rst_n),
    .part_rst_n (preproc_part_rst_n),
    .ready_rst_n(port_rst_n),
    .chan_valid (chan_held),
    .chan_data  (chan_word),
    .chan_ready (unit_chan_ready),
    .ring_full  (ring_full),
    .tau1       (tau1),
    .tau2       (tau2),
    .tau3       (tau3),
    .full_tree  (full_tree),
    .ent_valid  (ent_valid),
    .ent_data   (ent_data),
    .ent_ready  (ent_ready),
    .idle       (preproc_idle)
  );

  mdet_mat_ring u_mat_ring (
    .clk           (mat_ring_clk),
    .pin_clk       (clk),
    .rst_n         (mat_ring_rst_n),
    .ent_valid     (ent_valid),
    .ent_data      (ent_data),
    .ent_ready     (ent_ready),
    .ring_full     (ring_full),
    .ent_avail     (ent_avail),
    .empty         (ring_empty),
    .ent_read      (ent_read),
    .ent_data_out  (ent_data_out),
    .ent_release   (ent_release),
    .entry_written (entry_written),
    .idle          (mat_ring_idle)
  );

  // middle band
  mdet_dispatch u_dispatch (
    .clk          (dispatch_clk),
    .rst_n        (dispatch_rst_n),
    .vec_valid    (vec_valid),
    .vec_data     (vec_data),
    .vec_pop      (vec_pop),
    .ent_avail    (ent_avail),
    .ent_read     (ent_read),
    .ent_release  (ent_release),
    .ent_data_out (ent_data_out),
    .buf_free     (buf_free),
    .beat_written (beat_valid),
    .rot_start    (rot_start),
    .rot_vec      (rot_vec),
    .rot_entry    (rot_entry),
    .idle         (dispatch_idle)
  );

  mdet_rotate u_rotate (
    .clk        (rotate_clk),
    .rst_n      (rotate_rst_n),
    .rot_start  (rot_start),
    .rot_vec    (rot_vec),
    .rot_entry  (rot_entry),
    .tree_start (tree_start),
    .tree_entry (tree_entry),
    .yt_valid   (yt_valid),
    .yt_layer   (yt_layer),
    .yt_re      (yt_re),
    .yt_im      (yt_im),
    .idle       (rotate_idle)
  );

  mdet_tree #(
    .K (K)
  ) u_tree (
    .clk          (tree_clk),
    .rst_n        (tree_rst_n),
    .tree_start   (tree_start),
    .tree_entry   (tree_entry),
    .yt_valid     (yt_valid),
    .yt_layer     (yt_layer),
    .yt_re        (yt_re),
    .yt_im        (yt_im),
    .srv_valid    (srv_valid),
    .srv_metric   (srv_metric),
    .srv_symbol   (srv_symbol),
    .srv_live     (srv_live),
    .srv_estimate (srv_estimate),
    .srv_params   (srv_params),
    .idle         (tree_idle)
  );

  // east: LLRs
  mdet_llr #(
    .K (K)
  ) u_llr (
    .clk          (llr_clk),
    .rst_n        (llr_rst_n),
    .srv_valid    (srv_valid),
    .srv_metric   (srv_metric),
    .srv_symbol   (srv_symbol),
    .srv_live     (srv_live),
    .srv_estimate (srv_estimate),
    .srv_params   (srv_params),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .idle         (llr_idle)
  );

  mdet_llr_buf u_llr_buf (
    .clk        (llr_buf_clk),
    .rst_n      (llr_buf_rst_n),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .buf_free   (buf_free),
    .empty      (llr_buf_empty),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_take   (out_take),
    .idle       (llr_buf_idle)
  );

  mdet_llr_out u_llr_out (
    .clk         (llr_out_clk),
    .rst_n       (llr_out_rst_n),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_take    (out_take),
    .llr_valid   (unit_llr_valid),
    .llr_data    (llr_data),
    .llr_last    (llr_last),
    .llr_ready   (llr_ready),
    .vector_sent (vector_sent),
    .idle        (llr_out_idle)
  );

  // north: register ring
  logic node_out_valid;

  mdet_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (node_rst_n),
    .request_clear_n (ring_rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (node_out_valid),
    .ring_out_data  (ring_out_data),
    .mb_req_toggle  (mb_req_toggle),
    .mb_write       (mb_write),
    .mb_addr        (mb_addr),
    .mb_wdata       (mb_wdata),
    .mb_ack_toggle  (mb_ack_toggle),
    .mb_rdata       (mb_rdata),
    .mb_status      (mb_status)
  );

  mdet_regs u_regs (
    .clk           (clk),
    .rst_n         (regs_rst_n),
    .mailbox_rst_n (mailbox_rst_n),
    .test_enable   (test_enable),
    .mb_req_toggle (mb_req_toggle),
    .mb_write      (mb_write),
    .mb_addr       (mb_addr),
    .mb_wdata      (mb_wdata),
    .mb_ack_toggle (mb_ack_toggle),
    .mb_rdata      (mb_rdata),
    .mb_status     (mb_status),
    .tau1          (tau1),
    .tau2          (tau2),
    .tau3          (tau3),
    .full_tree     (full_tree),
    .vector_sent   (vector_sent),
    .entry_written (entry_written),
    .status_bits   ({llr_buf_empty, ring_empty, vec_empty})
  );

  // port handshakes
  // The synchronized reset falls as soon as rst_n does, so no port accepts
  // or offers a transfer from that moment on. The registered copy keeps the
  // ports closed after release until the units behind them have left reset
  // too.
  assign sym_ready = unit_sym_ready & core_rst_n & port_rst_n;
  assign chan_ready = chan_open & core_rst_n & port_rst_n;
  assign llr_valid = unit_llr_valid & core_rst_n & port_rst_n;

  // The ring output closes the same way on the ring reset.
  assign ring_out_valid = node_out_valid & ring_rst_ring_n & node_rst_n;


  // The flow stitches each chain between scan_in and this gate, so a chain
  // reads low outside test mode.
  assign scan_out = scan_in & {9{test_mode}};

endmodule
