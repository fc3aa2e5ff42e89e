// Tags, issue queues and same-ID ordering holds for the mesh side of the filter.
// The merge takes a tag and an issue-queue slot at accept, and we offer both from registers so that its
// late take strobes only steer multiplexers. Accepted decisions go to the mesh through one in-order
// queue per direction, with 8 slots for reads and 20 for writes. The queue head waits while an older
// request of the same ID to the same line, or an older Device request of the same ID, is outstanding on
// the mesh in that direction.

module ssf_tagger (
    input clk,
    input rst_n,
    input test_enable,

    // offers to the merge
    output rtag_free,
    output [6:0] rtag_next,
    output wtag_free,
    output [5:0] wtag_next,
    output rq_slot_free,
    output wq_slot_free,
    input take_read,
    input take_write,

    // decision
    input dec_valid,
    input dec_write,
    input [6:0] dec_tag,
    input [1:0] dec_kind,
    input [1:0] dec_space,
    input [5:0] dec_id,
    input [47:0] dec_addr,
    input [7:0] dec_len,
    input [2:0] dec_size,
    input [1:0] dec_burst,
    input dec_lock,
    input [3:0] dec_cache,
    /* verilator lint_off UNUSEDSIGNAL */
    // bit 1 is replaced by the NS bit of the resolved space
    input [2:0] dec_prot,
    /* verilator lint_on UNUSEDSIGNAL */
    input [3:0] dec_qos,

    // mesh AR
    output mesh_arvalid,
    input mesh_arready,
    output [6:0] mesh_arid,
    output [47:0] mesh_araddr,
    output [7:0] mesh_arlen,
    output [2:0] mesh_arsize,
    output [1:0] mesh_arburst,
    output mesh_arlock,
    output [3:0] mesh_arcache,
    output [2:0] mesh_arprot,
    output [3:0] mesh_arqos,
    output [1:0] mesh_aruser,

    // mesh AW
    output mesh_awvalid,
    input mesh_awready,
    output [6:0] mesh_awid,
    output [47:0] mesh_awaddr,
    output [7:0] mesh_awlen,
    output [2:0] mesh_awsize,
    output [1:0] mesh_awburst,
    output mesh_awlock,
    output [3:0] mesh_awcache,
    output [2:0] mesh_awprot,
    output [3:0] mesh_awqos,
    output [1:0] mesh_awuser,

    // read tag life
    output ar_issued,
    output [6:0] ar_issued_tag,
    input r_complete,
    input [6:0] r_complete_tag,
    input rtag_release,
    input [6:0] rtag_release_tag,

    // write tag life
    output aw_issued,
    output [5:0] aw_issued_tag,
    input b_complete,
    input [5:0] b_complete_tag,
    input wtag_release,
    input [5:0] wtag_release_tag,

    // fence
    input fence_start,
    output reg fence_done
);

    // The line key folds address bits 21:6 to 8 bits. A false match only delays a request.
    localparam integer KEY_BITS = 8;

    function automatic [KEY_BITS-1:0] line_key;
        input [2*KEY_BITS-1:0] line;
        begin
            line_key = line[KEY_BITS-1:0] ^ line[2*KEY_BITS-1:KEY_BITS];
        end
    endfunction

    // ordering conflict of two requests
    function automatic conflict;
        input [5:0] older_id;
        input [KEY_BITS-1:0] older_key;
        input older_device;
        input [5:0] newer_id;
        input [KEY_BITS-1:0] newer_key;
        input newer_device;
        begin
            conflict = (older_id == newer_id) & ((older_key == newer_key) | (older_device & newer_device));
        end
    endfunction

    // fence control
    reg fence_load;
    wire [1:0] fence_waiting;

    always @(posedge clk) begin
        if (!rst_n) begin
            fence_load <= 1'b0;
            fence_done <= 1'b1;
        end else begin
            fence_load <= fence_start;
            fence_done <= ~fence_start & ~fence_load & ~(|fence_waiting);
        end
    end

    // read side 0, write side 1
    genvar side;

    generate
        for (side = 0; side < 2; side = side + 1) begin : channel
            localparam integer TAGS = (side == 0) ? 128 : 64;
            localparam integer TAG_BITS = (side == 0) ? 7 : 6;
            localparam integer GROUPS = TAGS / 16;
            localparam integer ENTRY_BITS = TAG_BITS + 81;
            localparam integer ADDR_LSB = TAG_BITS;
            localparam integer CACHE_LSB = TAG_BITS + 62;
            localparam integer ID_LSB = TAG_BITS + 75;

            // A same-line write hold stops the write queue for a whole mesh round trip, so the write store
            // is deeper to keep the merge taking writes, and with them the root-port W channel busy.
            localparam integer STORE = (side == 0) ? 7 : 19;
            localparam integer PTR_BITS = (side == 0) ? 3 : 5;
            localparam integer SLOT_BITS = (side == 0) ? 4 : 5;

            wire take;
            wire release_valid;
            wire [TAG_BITS-1:0] release_tag;
            wire complete_valid;
            wire [TAG_BITS-1:0] complete_tag;
            wire mesh_ready;
            wire decided;
            wire [TAG_BITS-1:0] decided_tag;

            // tag pool
            reg [TAGS-1:0] avail;
            reg offer_valid;
            reg [TAG_BITS-1:0] offer_tag;
            reg spare_valid;
            reg [TAG_BITS-1:0] spare_tag;
            reg [TAGS-1:0] release_mask;
            reg [TAGS-1:0] offer_mask;
            reg [TAGS-1:0] spare_mask;
            reg [TAGS-1:0] fetch_mask;

            wire [TAGS-1:0] busy = ~avail & ~offer_mask & ~spare_mask;

            // The search for a free tag takes two cycles. The first finds the lowest available tag of every
            // group of 16, and the second picks the lowest group. A group that gave a tag at the last edge may
            // still show that tag, so it sits out for one cycle.
            reg [GROUPS-1:0] group_found;
            reg [4*GROUPS-1:0] group_lowest;
            reg last_fetch;
            reg [TAG_BITS-5:0] last_group;
            reg [GROUPS-1:0] group_usable;
            reg found;
            reg [TAG_BITS-1:0] found_tag;

            wire fetch = found & ~spare_valid;

            always @(posedge clk) begin : group_search
                integer group;
                integer index;

                for (group = 0; group < GROUPS; group = group + 1) begin
                    group_found[group] <= |avail[16*group +: 16];
                    group_lowest[4*group +: 4] <= 4'd0;
                    for (index = 15; index >= 0; index = index - 1)
                        if (avail[16*group + index])
                            group_lowest[4*group +: 4] <= index[3:0];
                end
            end

            always @* begin : group_pick
                integer group;

                found = 1'b0;
                found_tag = {TAG_BITS{1'b0}};
                for (group = GROUPS - 1; group >= 0; group = group - 1) begin
                    group_usable[group] = group_found[group] & ~(last_fetch & (last_group == group[TAG_BITS-5:0]));
                    if (group_usable[group]) begin
                        found = 1'b1;
                        found_tag = {group[TAG_BITS-5:0], group_lowest[4*group +: 4]};
                    end
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    last_fetch <= 1'b0;
                    last_group <= {(TAG_BITS-4){1'b0}};
                end else begin
                    last_fetch <= fetch;
                    last_group <= found_tag[TAG_BITS-1:4];
                end
            end

            // Decode with the valid bit in every term, so that an unknown tag beside a low valid stays harmless.
            always @* begin : decode_pool
                integer index;

                for (index = 0; index < TAGS; index = index + 1) begin
                    release_mask[index] = release_valid & (release_tag == index[TAG_BITS-1:0]);
                    offer_mask[index] = offer_valid & (offer_tag == index[TAG_BITS-1:0]);
                    spare_mask[index] = spare_valid & (spare_tag == index[TAG_BITS-1:0]);
                    fetch_mask[index] = fetch & (found_tag == index[TAG_BITS-1:0]);
                end
            end

            // pool update
            always @(posedge clk) begin
                if (!rst_n)
                    avail <= {TAGS{1'b1}};
                else
                    avail <= (avail & ~fetch_mask) | release_mask;
            end

            // offer and spare registers
            always @(posedge clk) begin
                if (!rst_n) begin
                    offer_valid <= 1'b0;
                    offer_tag <= {TAG_BITS{1'b0}};
                    spare_valid <= 1'b0;
                    spare_tag <= {TAG_BITS{1'b0}};
                end else if (take) begin
                    if (spare_valid) begin
                        offer_valid <= 1'b1;
                        offer_tag <= spare_tag;
                        spare_valid <= 1'b0;
                    end else begin
                        offer_valid <= found;
                        offer_tag <= found_tag;
                    end
                end else if (!offer_valid) begin
                    offer_valid <= found;
                    offer_tag <= found_tag;
                end else if (!spare_valid) begin
                    spare_valid <= found;
                    spare_tag <= found_tag;
                end
            end

            // Snapshot the busy tags one cycle after the fence strobe, so that a tag taken in the strobe's
            // own cycle is already counted as busy.
            reg [TAGS-1:0] pending;

            always @(posedge clk) begin
                if (!rst_n)
                    pending <= {TAGS{1'b0}};
                else if (fence_load)
                    pending <= busy & ~release_mask;
                else
                    pending <= pending & ~release_mask;
            end

            assign fence_waiting[side] = |pending;

            // decision for this side
            wire decided_accept = decided & (dec_kind == 2'd0);
            wire decided_refuse = decided & (dec_kind != 2'd0);
            wire [2:0] decided_prot = {dec_prot[2], dec_space[0], dec_prot[0]};
            wire [ENTRY_BITS-1:0] decided_entry = {dec_id, dec_space, dec_qos, decided_prot, dec_cache, dec_lock,
                                                   dec_burst, dec_size, dec_len, dec_addr, decided_tag};

            // queue storage
            reg [ENTRY_BITS-1:0] entry [0:STORE-1];
            reg [PTR_BITS-1:0] read_ptr;
            reg [PTR_BITS-1:0] write_ptr;
            reg [PTR_BITS-1:0] count;
            reg queued;

            reg [5:0] queue_id;
            reg [KEY_BITS-1:0] queue_key;
            reg queue_device;

            wire [ENTRY_BITS-1:0] next_entry = queued ? entry[read_ptr] : decided_entry;
            wire next_valid = queued | decided_accept;
            wire [5:0] next_id = queued ? queue_id : dec_id;
            wire [KEY_BITS-1:0] next_key = queued ? queue_key : line_key(dec_addr[6 +: 2*KEY_BITS]);
            wire next_device = queued ? queue_device : ~dec_cache[1];

            // head register, checked against the outstanding tags
            reg head_valid;
            reg [ENTRY_BITS-1:0] head_entry;
            wire [TAGS-1:0] head_match;
            reg [TAGS-1:0] fresh_match;
            reg [TAGS-1:0] kept_match;
            reg head_fresh;
            reg recent_valid;
            reg recent_conflict;
            reg [TAGS/8-1:0] recent_high;
            reg [7:0] recent_low;
            reg [5:0] recent_id;
            reg [KEY_BITS-1:0] recent_key;
            reg recent_device;
            reg [TAGS-1:0] recent_mask;

            wire [5:0] head_id = head_entry[ID_LSB +: 6];
            wire [KEY_BITS-1:0] head_key = line_key(head_entry[ADDR_LSB + 6 +: 2*KEY_BITS]);
            wire head_device = ~head_entry[CACHE_LSB + 1];

            // output register
            reg out_valid;
            reg [5:0] out_id;
            reg [1:0] out_space;
            reg [3:0] out_qos;
            reg [2:0] out_prot;
            reg [3:0] out_cache;
            reg out_lock;
            reg [1:0] out_burst;
            reg [2:0] out_size;
            reg [7:0] out_len;
            reg [47:0] out_addr;
            reg [TAG_BITS-1:0] out_tag;

            wire [KEY_BITS-1:0] out_key = line_key(out_addr[6 +: 2*KEY_BITS]);
            wire out_device = ~out_cache[1];

            // per-tag state of the last issue
            reg [TAGS-1:0] outstanding;
            reg [6*TAGS-1:0] tag_id;
            reg [KEY_BITS*TAGS-1:0] tag_key;
            reg [TAGS-1:0] tag_device;
            reg [TAGS-1:0] next_match;

            always @* begin : compare
                integer index;

                for (index = 0; index < TAGS; index = index + 1)
                    next_match[index] = conflict(tag_id[6*index +: 6], tag_key[KEY_BITS*index +: KEY_BITS],
                                                 tag_device[index], next_id, next_key, next_device);
            end

            // Keep each hold tree as its own cone with the select after it, or synthesis merges the late mesh
            // ready and the high-fanout select into the leaves of the 128-input trees.
            wire [TAGS-1:0] settled = outstanding & ~recent_mask;
            (* keep *) wire hold_fresh = |(fresh_match & settled);
            (* keep *) wire hold_kept = |(kept_match & settled);
            (* keep *) wire hold = (head_fresh ? hold_fresh : hold_kept) | (recent_valid & recent_conflict);
            wire head_out_match = conflict(out_id, out_key, out_device, head_id, head_key, head_device);
            wire next_out_match = conflict(out_id, out_key, out_device, next_id, next_key, next_device);
            wire next_recent_match = conflict(recent_id, recent_key, recent_device, next_id, next_key, next_device);
            wire issue = out_valid & mesh_ready;
            wire out_open = ~out_valid | (mesh_ready & ~head_out_match);
            wire load_out = head_valid & ~hold & out_open;
            wire load_head = next_valid & (~head_valid | load_out);
            wire pop = load_head & queued;
            wire push = decided_accept & (queued | ~load_head);

            // The head is compared with every tag one cycle ahead, when it is still the next entry. Both the
            // fresh compare and the kept one are registered every cycle, and a flag picks one, so the late
            // head load drives one flop instead of a 128-bit enable.
            assign head_match = head_fresh ? fresh_match : kept_match;

            // A tag issued at an edge reaches the per-tag state one edge later, from predecoded registers,
            // because the decode and its fanout to every tag do not fit in the issue cycle. Until then its
            // match with the head comes from its own flop, and its match with the next entry is compared
            // directly. Both are then written into the compares.
            reg [TAGS-1:0] issue_mask;
            reg [TAGS-1:0] complete_mask;
            reg [TAGS-1:0] fresh_next;
            reg [TAGS-1:0] kept_next;

            always @* begin : match_update
                integer index;

                for (index = 0; index < TAGS; index = index + 1) begin
                    issue_mask[index] = issue & (out_tag == index[TAG_BITS-1:0]);
                    complete_mask[index] = complete_valid & (complete_tag == index[TAG_BITS-1:0]);
                    recent_mask[index] = recent_high[index / 8] & recent_low[index % 8];
                    fresh_next[index] = recent_mask[index] ? next_recent_match : next_match[index];
                    kept_next[index] = recent_mask[index] ? recent_conflict : head_match[index];
                end
            end

            always @(posedge clk) begin : recent_issue
                integer line;

                fresh_match <= fresh_next;
                kept_match <= kept_next;
                recent_conflict <= load_head ? next_out_match : head_out_match;
                recent_id <= out_id;
                recent_key <= out_key;
                recent_device <= out_device;
                for (line = 0; line < TAGS / 8; line = line + 1)
                    recent_high[line] <= issue & (out_tag[TAG_BITS-1:3] == line[TAG_BITS-4:0]);
                for (line = 0; line < 8; line = line + 1)
                    recent_low[line] <= (out_tag[2:0] == line[2:0]);
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    head_fresh <= 1'b0;
                    recent_valid <= 1'b0;
                end else begin
                    head_fresh <= load_head;
                    recent_valid <= issue;
                end
            end

            always @(posedge clk) begin
                if (!rst_n)
                    head_valid <= 1'b0;
                else
                    head_valid <= load_head | (head_valid & ~load_out);
            end

            wire head_clk;

            ssf_icg u_head_icg (
                .clk_in(clk),
                .enable(load_head),
                .test_enable(test_enable),
                .clk_out(head_clk)
            );

            always @(posedge head_clk) begin
                head_entry <= next_entry;
            end

            // storage pointers
            localparam integer LAST = STORE - 1;
            localparam [PTR_BITS-1:0] PTR_ZERO = {PTR_BITS{1'b0}};
            localparam [PTR_BITS-1:0] PTR_ONE = {{(PTR_BITS-1){1'b0}}, 1'b1};
            localparam [PTR_BITS-1:0] PTR_LAST = LAST[PTR_BITS-1:0];

            wire [PTR_BITS-1:0] read_following = (read_ptr == PTR_LAST) ? PTR_ZERO : read_ptr + PTR_ONE;
            wire [PTR_BITS-1:0] write_following = (write_ptr == PTR_LAST) ? PTR_ZERO : write_ptr + PTR_ONE;

            always @(posedge clk) begin
                if (!rst_n) begin
                    read_ptr <= PTR_ZERO;
                    write_ptr <= PTR_ZERO;
                    count <= PTR_ZERO;
                    queued <= 1'b0;
                end else begin
                    if (pop)
                        read_ptr <= read_following;
                    if (push)
                        write_ptr <= write_following;
                    if (push & ~pop) begin
                        count <= count + PTR_ONE;
                        queued <= 1'b1;
                    end else if (pop & ~push) begin
                        count <= count - PTR_ONE;
                        queued <= (count != PTR_ONE);
                    end
                end
            end

            // The compare fields of the oldest stored entry have their own register, so that the tag compare
            // does not start behind the 7-way storage read.
            wire [ENTRY_BITS-1:0] following_entry = entry[read_following];

            always @(posedge clk) begin
                if (pop ? (count == PTR_ONE) : ~queued) begin
                    queue_id <= dec_id;
                    queue_key <= line_key(dec_addr[6 +: 2*KEY_BITS]);
                    queue_device <= ~dec_cache[1];
                end else if (pop) begin
                    queue_id <= following_entry[ID_LSB +: 6];
                    queue_key <= line_key(following_entry[ADDR_LSB + 6 +: 2*KEY_BITS]);
                    queue_device <= ~following_entry[CACHE_LSB + 1];
                end
            end

            // Every accepted decision is written at the write pointer, which only advances when the entry
            // stays queued, to keep the late head decision off the storage enables.
            wire store_clk;

            ssf_icg u_store_icg (
                .clk_in(clk),
                .enable(decided_accept),
                .test_enable(test_enable),
                .clk_out(store_clk)
            );

            always @(posedge store_clk) begin
                entry[write_ptr] <= decided_entry;
            end

            // output register load
            wire out_clk;

            ssf_icg u_out_icg (
                .clk_in(clk),
                .enable(((~out_valid | mesh_ready) & head_valid) | ~rst_n),
                .test_enable(test_enable),
                .clk_out(out_clk)
            );

            always @(posedge out_clk) begin
                if (!rst_n)
                    {out_id, out_space, out_qos, out_prot, out_cache, out_lock, out_burst, out_size, out_len, out_addr,
                     out_tag} <= {ENTRY_BITS{1'b0}};
                else
                    {out_id, out_space, out_qos, out_prot, out_cache, out_lock, out_burst, out_size, out_len, out_addr,
                     out_tag} <= head_entry;
            end

            always @(posedge clk) begin
                if (!rst_n)
                    out_valid <= 1'b0;
                else
                    out_valid <= load_out | (out_valid & ~mesh_ready);
            end

            // outstanding tags
            always @(posedge clk) begin
                if (!rst_n)
                    outstanding <= {TAGS{1'b0}};
                else
                    outstanding <= (outstanding & ~complete_mask) | issue_mask;
            end

            wire tag_clk;

            ssf_icg u_tag_icg (
                .clk_in(clk),
                .enable(recent_valid),
                .test_enable(test_enable),
                .clk_out(tag_clk)
            );

            always @(posedge tag_clk) begin : tag_write
                integer index;

                for (index = 0; index < TAGS; index = index + 1)
                    if (recent_high[index / 8] & recent_low[index % 8]) begin
                        tag_id[6*index +: 6] <= recent_id;
                        tag_key[KEY_BITS*index +: KEY_BITS] <= recent_key;
                        tag_device[index] <= recent_device;
                    end
            end

            // slot accounting
            localparam integer SLOT_COUNT = STORE + 1;
            localparam [SLOT_BITS-1:0] SLOTS = SLOT_COUNT[SLOT_BITS-1:0];
            localparam [SLOT_BITS-1:0] SLOT_ONE = {{(SLOT_BITS-1){1'b0}}, 1'b1};

            reg [SLOT_BITS-1:0] slots_used;
            reg slot_free;

            wire [SLOT_BITS-1:0] slots_kept = slots_used - {{(SLOT_BITS-1){1'b0}}, issue}
                                              - {{(SLOT_BITS-1){1'b0}}, decided_refuse};

            // Both outcomes are kept as their own nets with the take strobe selecting between them, or
            // synthesis folds the strobe into the count's carry chain, and a root-port valid reaches the
            // count through seven gates after the merge (the worst setup path of the seventh full pass).
            (* keep *) wire [SLOT_BITS-1:0] slots_if_take = slots_kept + SLOT_ONE;
            (* keep *) wire slot_free_if_take = slots_kept < SLOTS - SLOT_ONE;
            (* keep *) wire slot_free_if_idle = slots_kept < SLOTS;

            always @(posedge clk) begin
                if (!rst_n) begin
                    slots_used <= {SLOT_BITS{1'b0}};
                    slot_free <= 1'b1;
                end else begin
                    slots_used <= take ? slots_if_take : slots_kept;
                    slot_free <= take ? slot_free_if_take : slot_free_if_idle;
                end
            end

            // port mapping
            if (side == 0) begin : read_ports
                assign take = take_read;
                assign release_valid = rtag_release;
                assign release_tag = rtag_release_tag;
                assign complete_valid = r_complete;
                assign complete_tag = r_complete_tag;
                assign mesh_ready = mesh_arready;
                assign decided = dec_valid & ~dec_write;
                assign decided_tag = dec_tag;

                assign rtag_free = offer_valid;
                assign rtag_next = offer_tag;
                assign rq_slot_free = slot_free;
                assign ar_issued = issue;
                assign ar_issued_tag = out_tag;

                assign mesh_arvalid = out_valid;
                assign mesh_arid = out_tag;
                assign mesh_araddr = out_addr;
                assign mesh_arlen = out_len;
                assign mesh_arsize = out_size;
                assign mesh_arburst = out_burst;
                assign mesh_arlock = out_lock;
                assign mesh_arcache = out_cache;
                assign mesh_arprot = out_prot;
                assign mesh_arqos = out_qos;
                assign mesh_aruser = out_space;
            end else begin : write_ports
                assign take = take_write;
                assign release_valid = wtag_release;
                assign release_tag = wtag_release_tag;
                assign complete_valid = b_complete;
                assign complete_tag = b_complete_tag;
                assign mesh_ready = mesh_awready;
                assign decided = dec_valid & dec_write;
                assign decided_tag = dec_tag[5:0];

                assign wtag_free = offer_valid;
                assign wtag_next = offer_tag;
                assign wq_slot_free = slot_free;
                assign aw_issued = issue;
                assign aw_issued_tag = out_tag;

                assign mesh_awvalid = out_valid;
                assign mesh_awid = {1'b0, out_tag};
                assign mesh_awaddr = out_addr;
                assign mesh_awlen = out_len;
                assign mesh_awsize = out_size;
                assign mesh_awburst = out_burst;
                assign mesh_awlock = out_lock;
                assign mesh_awcache = out_cache;
                assign mesh_awprot = out_prot;
                assign mesh_awqos = out_qos;
                assign mesh_awuser = out_space;
            end
        end
    endgenerate

endmodule
