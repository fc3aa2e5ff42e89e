// AR and AW each have one skid register behind a registered ready, so a request that the merge cannot
// take in its handshake cycle waits there while the port stalls. The merge loads one request a cycle into
// stage 1 and reserves a tag and an issue-queue slot of its direction with it, alternating when both
// directions can go. It leaves stage 1 empty for one cycle whenever the check pipeline asks for a table
// slot, and it holds writes back while the write buffer has no room for another decision.

module ssf_ingress (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_enable,
  input  wire        clear_busy,

  input  wire        rp_awvalid,
  output reg         rp_awready,
  input  wire [5:0]  rp_awid,
  input  wire [47:0] rp_awaddr,
  input  wire [7:0]  rp_awlen,
  input  wire [2:0]  rp_awsize,
  input  wire [1:0]  rp_awburst,
  input  wire        rp_awlock,
  input  wire [3:0]  rp_awcache,
  input  wire [2:0]  rp_awprot,
  input  wire [3:0]  rp_awqos,
  input  wire [9:0]  rp_awuser,

  input  wire        rp_arvalid,
  output reg         rp_arready,
  input  wire [5:0]  rp_arid,
  input  wire [47:0] rp_araddr,
  input  wire [7:0]  rp_arlen,
  input  wire [2:0]  rp_arsize,
  input  wire [1:0]  rp_arburst,
  input  wire        rp_arlock,
  input  wire [3:0]  rp_arcache,
  input  wire [2:0]  rp_arprot,
  input  wire [3:0]  rp_arqos,
  input  wire [9:0]  rp_aruser,

  input  wire        rtag_free,
  input  wire [6:0]  rtag_next,
  input  wire        wtag_free,
  input  wire [5:0]  wtag_next,
  input  wire        rq_slot_free,
  input  wire        wq_slot_free,
  output wire        take_read,
  output wire        take_write,

  input  wire        table_slot_request,
  input  wire        write_release,

  output reg         alloc_valid,
  output reg         alloc_write,
  output reg  [5:0]  alloc_id,
  output reg  [6:0]  alloc_tag,
  output reg  [47:0] req_addr,
  output reg  [7:0]  req_len,
  output reg  [2:0]  req_size,
  output reg  [1:0]  req_burst,
  output reg         req_lock,
  output reg  [3:0]  req_cache,
  output reg  [2:0]  req_prot,
  output reg  [3:0]  req_qos,
  output reg  [9:0]  req_stream
);

  // Request fields in one vector: id, addr, len, size, burst, lock, cache, prot, qos, user
  localparam REQUEST_BITS = 89;

  // Decisions the write buffer can queue
  localparam WRITE_CREDITS = 32;

  wire [REQUEST_BITS-1:0] aw_port = {rp_awid, rp_awaddr, rp_awlen, rp_awsize, rp_awburst, rp_awlock,
                                     rp_awcache, rp_awprot, rp_awqos, rp_awuser};
  wire [REQUEST_BITS-1:0] ar_port = {rp_arid, rp_araddr, rp_arlen, rp_arsize, rp_arburst, rp_arlock,
                                     rp_arcache, rp_arprot, rp_arqos, rp_aruser};

  reg                     aw_skid_valid;
  reg                     ar_skid_valid;
  reg  [REQUEST_BITS-1:0] aw_skid;
  reg  [REQUEST_BITS-1:0] ar_skid;
  reg                     prefer_read;
  reg                     write_credit;
  reg  [5:0]              writes_pending;

  // Candidates
  // The port and its skid never compete, because a skid is only full while its ready is low.
  wire aw_candidate = aw_skid_valid | (rp_awvalid & rp_awready);
  wire ar_candidate = ar_skid_valid | (rp_arvalid & rp_arready);

  wire [REQUEST_BITS-1:0] aw_request = aw_skid_valid ? aw_skid : aw_port;
  wire [REQUEST_BITS-1:0] ar_request = ar_skid_valid ? ar_skid : ar_port;

  // Merge
  wire bubble     = table_slot_request | clear_busy;
  wire read_can   = rtag_free & rq_slot_free & ~bubble;
  wire write_can  = wtag_free & wq_slot_free & write_credit & ~bubble;
  wire read_want  = ar_candidate & read_can;
  wire write_want = aw_candidate & write_can;

  // The take strobes are kept as nets of their own, so that the late root-port valids reach every
  // consumer through the same few gates and synthesis does not fold them into the counters below.
  (* keep *) wire take_read_strobe  = read_want & (~write_want | prefer_read);
  (* keep *) wire take_write_strobe = write_want & (~read_want | ~prefer_read);

  assign take_read  = take_read_strobe;
  assign take_write = take_write_strobe;

  wire take = take_read | take_write;

  // Stage 1 is clocked only in a cycle with a take, where this select equals take_write. It leaves out
  // the last gate of the strobe: the direction that the merge prefers loses only when it has no request.
  (* keep *) wire load_write = prefer_read ? ~read_want : write_want;

  wire aw_skid_next = aw_candidate & ~take_write;
  wire ar_skid_next = ar_candidate & ~take_read;

  // Control state
  always @(posedge clk) begin
    if (!rst_n) begin
      aw_skid_valid <= 1'b0;
      ar_skid_valid <= 1'b0;
      rp_awready <= 1'b0;
      rp_arready <= 1'b0;
      prefer_read <= 1'b1;
      alloc_valid <= 1'b0;
    end else begin
      aw_skid_valid <= aw_skid_next;
      ar_skid_valid <= ar_skid_next;
      rp_awready <= ~aw_skid_next & ~clear_busy;
      rp_arready <= ~ar_skid_next & ~clear_busy;
      if (take_read) begin
        prefer_read <= 1'b0;
      end else if (take_write) begin
        prefer_read <= 1'b1;
      end
      alloc_valid <= take;
    end
  end

  // Write credits
  // A write is counted from its merge until the write buffer releases its decision, which keeps the
  // buffer's decision queue from overflowing when addresses run far ahead of their data.
  // Both outcomes are kept as their own nets with the take strobe selecting between them, or synthesis
  // folds the strobe into the count's carry chain.
  (* keep *) wire [5:0] writes_if_take = writes_pending + 6'd1 - {5'd0, write_release};
  (* keep *) wire [5:0] writes_if_idle = writes_pending - {5'd0, write_release};
  (* keep *) wire       credit_if_take = (writes_if_take != WRITE_CREDITS[5:0]);
  (* keep *) wire       credit_if_idle = (writes_if_idle != WRITE_CREDITS[5:0]);

  always @(posedge clk) begin
    if (!rst_n) begin
      writes_pending <= 6'd0;
      write_credit <= 1'b1;
    end else begin
      writes_pending <= take_write ? writes_if_take : writes_if_idle;
      write_credit <= take_write ? credit_if_take : credit_if_idle;
    end
  end

  // Skid registers
  // Both load the port while they are empty, which keeps the late valids off their enables.
  wire aw_skid_clock;
  wire ar_skid_clock;

  ssf_icg u_aw_skid_gate (
    .clk_in      (clk),
    .enable      (~aw_skid_valid),
    .test_enable (test_enable),
    .clk_out     (aw_skid_clock)
  );

  ssf_icg u_ar_skid_gate (
    .clk_in      (clk),
    .enable      (~ar_skid_valid),
    .test_enable (test_enable),
    .clk_out     (ar_skid_clock)
  );

  always @(posedge aw_skid_clock) begin
    aw_skid <= aw_port;
  end

  always @(posedge ar_skid_clock) begin
    ar_skid <= ar_port;
  end

  // Stage 1
  wire [REQUEST_BITS-1:0] merged = load_write ? aw_request : ar_request;
  wire [6:0]              tag    = load_write ? {1'b0, wtag_next} : rtag_next;
  wire                    stage_clock;

  ssf_icg u_stage_gate (
    .clk_in      (clk),
    .enable      (take),
    .test_enable (test_enable),
    .clk_out     (stage_clock)
  );

  always @(posedge stage_clock) begin
    alloc_write <= take_write;
    alloc_tag <= tag;
    {alloc_id, req_addr, req_len, req_size, req_burst, req_lock, req_cache, req_prot, req_qos,
     req_stream} <= merged;
  end

endmodule
