// Return combine: weight x element products accumulated in FP32 in the four accumulator banks.
// Return flits are unpacked into a word buffer, LANES elements a cycle. Each new word either
// issues a bank read or, when an older contribution to the same word is still in flight, waits
// for that sum from the adder output. Words are written back as soon as both sums exist, and
// last or only messages also stream their sums to the output queue.
module txe_combine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         enable,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  output logic         in_pop,
  output logic [3:0]   acc_ce,
  output logic [3:0]   acc_we,
  output logic [31:0]  acc_addr,
  output logic [255:0] acc_wdata,
  input  logic [255:0] acc_rdata,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [1:0]   evt_elem,
  output logic         evt_range,
  output logic         evt_abort,
  output logic         busy
);

  localparam int LANES = txe_pkg::LANES;
  localparam int BANKS = txe_pkg::BANKS;
  localparam int DEPTH = 3 * LANES + LANES % 2;
  localparam int SLOT_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int RET_STAGES = 5;

  // -0 is the exact identity of the adder, including for a -0 product, so first and only
  // messages add their products to it instead of reading the bank.
  localparam logic [31:0] FP32_NEG_ZERO = 32'h8000_0000;

  // Steps of -1 to 2 around the word buffer
  function automatic logic [SLOT_W-1:0] slot_step(input logic [SLOT_W-1:0] slot, input int step);
    int position;
    position = int'(slot) + step;
    if (position >= DEPTH) begin
      position = position - DEPTH;
    end else if (position < 0) begin
      position = position + DEPTH;
    end
    return position[SLOT_W-1:0];
  endfunction

  // Return message framing

  logic       msg_active;
  logic       msg_drop;
  logic [3:0] msg_left;
  logic [7:0] msg_row;
  logic [15:0] msg_weight;
  logic       msg_read;
  logic       msg_out;

  logic [3:0] hdr_len;
  logic [1:0] hdr_phase;
  logic [7:0] hdr_base;
  logic       hdr_out;
  logic       hdr_read;
  logic       hdr_bad;
  logic       hdr_room;

  assign hdr_len = in_data[txe_pkg::RH_LEN_HI:txe_pkg::RH_LEN_LO];
  assign hdr_phase = in_data[txe_pkg::RH_PHASE_HI:txe_pkg::RH_PHASE_LO];
  assign hdr_base = in_data[txe_pkg::RH_BASE_HI:txe_pkg::RH_BASE_LO];
  assign hdr_out = (hdr_phase == txe_pkg::PHASE_LAST) || (hdr_phase == txe_pkg::PHASE_ONLY);
  assign hdr_read = (hdr_phase == txe_pkg::PHASE_MIDDLE) || (hdr_phase == txe_pkg::PHASE_LAST);
  assign hdr_bad = ({1'b0, hdr_base} + {5'd0, hdr_len}) > 9'd256;

  // Flit buffer: current and next data flit
  logic [127:0] buf_data [2];
  logic [15:0]  buf_weight [2];
  logic [7:0]   buf_row [2];
  logic         buf_read [2];
  logic         buf_out [2];
  logic [1:0]   buf_count;
  logic [2:0]   buf_offset;

  logic take_hdr;
  logic take_data;
  logic accept;
  logic hdr_push;

  assign accept = !flush && !busy && enable && in_valid;
  assign take_hdr = accept && !msg_active && (hdr_bad || !hdr_out || hdr_room);
  assign take_data = accept && msg_active && (msg_drop || (buf_count != 2'd2));
  assign hdr_push = take_hdr && !hdr_bad && hdr_out && (hdr_len != 4'd0);

  // Flits seen during a flush are dropped.
  assign in_pop = take_hdr || take_data || (flush && in_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      msg_active <= 1'b0;
      msg_drop <= 1'b0;
      msg_left <= 4'd0;
    end else if (take_hdr) begin
      msg_active <= hdr_len != 4'd0;
      msg_drop <= hdr_bad;
      msg_left <= hdr_len;
    end else if (take_data) begin
      msg_active <= msg_left != 4'd1;
      msg_left <= msg_left - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take_hdr) begin
      msg_row <= hdr_base;
      msg_weight <= in_data[txe_pkg::RH_WEIGHT_HI:txe_pkg::RH_WEIGHT_LO];
      msg_read <= hdr_read;
      msg_out <= hdr_out;
    end else if (take_data) begin
      msg_row <= msg_row + 8'd1;
    end
  end

  logic range_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_pulse <= 1'b0;
    end else begin
      range_pulse <= take_hdr && hdr_bad;
    end
  end

  assign evt_range = range_pulse;

  // Word buffer state

  logic              ent_valid [DEPTH];
  logic [9:0]        ent_addr [DEPTH];
  logic              ent_follow [DEPTH];
  logic              ent_out [DEPTH];
  // The low eight fraction bits of a BF16 product are always zero and are not stored.
  logic [23:0]       ent_prod [DEPTH][2];
  logic [1:0]        ent_prod_ok [DEPTH];
  logic [31:0]       ent_old [DEPTH][2];
  logic [1:0]        ent_old_ok [DEPTH];
  logic [SLOT_W-1:0] head;
  logic              head_half;
  logic [SLOT_W-1:0] tail;
  logic [COUNT_W-1:0] ent_count;

  // Multiplier lanes
  logic              mul_valid [3][LANES];
  logic [SLOT_W-1:0] mul_slot [3][LANES];
  logic              mul_half [3][LANES];
  logic [15:0]       mul_elem [LANES];
  logic [15:0]       mul_weight [LANES];
  logic [31:0]       mul_product [LANES];

  // Adder lanes: stage 0 holds the operands, stage 3 the sums
  logic        add_valid [4][LANES];
  logic [9:0]  add_addr [4][LANES];
  logic        add_half [4][LANES];
  logic        add_out [4][LANES];
  logic [31:0] add_old [LANES];
  logic [31:0] add_prod [LANES];
  logic [31:0] add_sum [LANES];

  // Lower half of a word whose upper half is still in the adder
  logic        pend_valid;
  logic [9:0]  pend_addr;
  logic [31:0] pend_sum;

  // Read returns, one tag pipeline per bank
  logic              ret_valid [RET_STAGES][BANKS];
  logic [SLOT_W-1:0] ret_slot [RET_STAGES][BANKS];
  logic [255:0]      rdata_q;

  always_ff @(posedge clk) begin
    rdata_q <= acc_rdata;
  end

  // Completions and bank writes

  logic [3:0]  write_mask;
  logic [7:0]  write_row [BANKS];
  logic [63:0] write_word [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_row[bank] = 8'd0;
      write_word[bank] = 64'd0;
    end
    write_mask = 4'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (add_valid[3][lane] && add_half[3][lane]) begin
        write_mask[add_addr[3][lane][1:0]] = 1'b1;
        write_row[add_addr[3][lane][1:0]] = add_addr[3][lane][9:2];
        if (lane == 0) begin
          write_word[add_addr[3][lane][1:0]] = {add_sum[lane], pend_sum};
        end else begin
          write_word[add_addr[3][lane][1:0]] = {add_sum[lane], add_sum[lane - 1]};
        end
      end
    end
  end

  // Lanes are filled from lane 0 in element order, so the last valid lane decides what is pending.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pend_valid <= 1'b0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (add_valid[3][lane]) begin
          pend_valid <= !add_half[3][lane];
          pend_addr <= add_addr[3][lane];
          pend_sum <= add_sum[lane];
        end
      end
    end
  end

  // Output flits of four sums
  logic [31:0]  out_part [3];
  logic [127:0] out_flit;
  logic         out_push;

  always_comb begin
    logic [31:0] collect [4];
    for (int position = 0; position < 3; position++) begin
      collect[position] = out_part[position];
    end
    collect[3] = 32'd0;
    out_flit = 128'd0;
    out_push = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (add_valid[3][lane] && add_out[3][lane]) begin
        collect[{add_addr[3][lane][0], add_half[3][lane]}] = add_sum[lane];
        if ({add_addr[3][lane][0], add_half[3][lane]} == 2'd3) begin
          out_flit = {collect[3], collect[2], collect[1], collect[0]};
          out_push = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (add_valid[3][lane] && add_out[3][lane] && ({add_addr[3][lane][0], add_half[3][lane]} != 2'd3)) begin
        out_part[{add_addr[3][lane][0], add_half[3][lane]}] <= add_sum[lane];
      end
    end
  end

  // Feed: elements into the multipliers, new words into the word buffer

  logic [255:0] buf_pair;
  logic [4:0]   feed_avail;
  logic [1:0]   feed_count;

  assign buf_pair = {buf_data[1], buf_data[0]};

  always_comb begin
    case (buf_count)
      2'd0: feed_avail = 5'd0;
      2'd1: feed_avail = 5'd8 - {2'd0, buf_offset};
      default: feed_avail = 5'd16 - {2'd0, buf_offset};
    endcase
    feed_count = (feed_avail > 5'(LANES)) ? 2'(LANES) : feed_avail[1:0];
  end

  logic              lane_on [LANES];
  logic [3:0]        lane_pos [LANES];
  logic [SLOT_W-1:0] lane_slot [LANES];

  logic              word_valid [2];
  logic [9:0]        word_addr [2];
  logic              word_read [2];
  logic              word_out [2];
  logic [1:0]        new_words;

  always_comb begin
    int count;
    count = 0;
    for (int word = 0; word < 2; word++) begin
      word_valid[word] = 1'b0;
      word_addr[word] = 10'd0;
      word_read[word] = 1'b0;
      word_out[word] = 1'b0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_on[lane] = lane < int'(feed_count);
      lane_pos[lane] = {1'b0, buf_offset} + 4'(lane);
      if (lane_on[lane] && !lane_pos[lane][0]) begin
        word_valid[count] = 1'b1;
        word_addr[count] = {buf_row[lane_pos[lane][3]], lane_pos[lane][2:1]};
        word_read[count] = buf_read[lane_pos[lane][3]];
        word_out[count] = buf_out[lane_pos[lane][3]];
        count = count + 1;
      end
      lane_slot[lane] = slot_step(tail, count - 1);
    end
    new_words = 2'(count);
  end

  // A word is in flight from its allocation until its bank write leaves, so the
  // search covers the buffer, every adder stage and the pending half.
  logic word_busy [2];
  logic [31:0] word_fwd [2][2];
  logic [1:0]  word_fwd_ok [2];

  always_comb begin
    for (int word = 0; word < 2; word++) begin
      word_busy[word] = pend_valid && (pend_addr == word_addr[word]);
      word_fwd[word][0] = pend_sum;
      word_fwd[word][1] = 32'd0;
      word_fwd_ok[word] = {1'b0, word_busy[word]};
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (ent_valid[slot] && (ent_addr[slot] == word_addr[word])) begin
          word_busy[word] = 1'b1;
        end
      end
      for (int stage = 0; stage < 4; stage++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (add_valid[stage][lane] && (add_addr[stage][lane] == word_addr[word])) begin
            word_busy[word] = 1'b1;
          end
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (add_valid[3][lane] && (add_addr[3][lane] == word_addr[word])) begin
          word_fwd[word][add_half[3][lane]] = add_sum[lane];
          word_fwd_ok[word][add_half[3][lane]] = 1'b1;
        end
      end
    end
  end

  // Bank reads, held back a cycle when a write takes the same bank
  logic       word_needs_read [2];
  logic [3:0] read_mask;
  logic       read_clash;
  logic       feed_go;

  always_comb begin
    read_mask = 4'd0;
    for (int word = 0; word < 2; word++) begin
      word_needs_read[word] = word_valid[word] && word_read[word] && !word_busy[word];
      if (word_needs_read[word]) begin
        read_mask[word_addr[word][1:0]] = 1'b1;
      end
    end
    read_clash = (read_mask & write_mask) != 4'd0;
    feed_go = !flush && (feed_count != 2'd0) && !read_clash
      && ({{(COUNT_W - 2){1'b0}}, new_words} <= COUNT_W'(DEPTH) - ent_count);
  end

  // Flit buffer update
  logic [4:0] feed_end;
  logic       retire;
  logic [1:0] buf_keep;

  assign feed_end = {2'd0, buf_offset} + {3'd0, feed_count};
  assign retire = feed_go && (feed_end >= 5'd8);
  assign buf_keep = buf_count - {1'b0, retire};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      buf_count <= 2'd0;
      buf_offset <= 3'd0;
    end else begin
      buf_count <= buf_keep + {1'b0, take_data && !msg_drop};
      if (feed_go) begin
        buf_offset <= feed_end[2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      buf_data[0] <= buf_data[1];
      buf_weight[0] <= buf_weight[1];
      buf_row[0] <= buf_row[1];
      buf_read[0] <= buf_read[1];
      buf_out[0] <= buf_out[1];
    end
    if (take_data && !msg_drop) begin
      buf_data[buf_keep[0]] <= in_data;
      buf_weight[buf_keep[0]] <= msg_weight;
      buf_row[buf_keep[0]] <= msg_row;
      buf_read[buf_keep[0]] <= msg_read;
      buf_out[buf_keep[0]] <= msg_out;
    end
  end

  // Multiplier lanes
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      mul_elem[lane] <= buf_pair[16 * lane_pos[lane] +: 16];
      mul_weight[lane] <= buf_weight[lane_pos[lane][3]];
      mul_slot[0][lane] <= lane_slot[lane];
      mul_half[0][lane] <= lane_pos[lane][0];
      for (int stage = 1; stage < 3; stage++) begin
        mul_slot[stage][lane] <= mul_slot[stage - 1][lane];
        mul_half[stage][lane] <= mul_half[stage - 1][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || flush) begin
        for (int stage = 0; stage < 3; stage++) begin
          mul_valid[stage][lane] <= 1'b0;
        end
      end else begin
        mul_valid[0][lane] <= feed_go && lane_on[lane];
        for (int stage = 1; stage < 3; stage++) begin
          mul_valid[stage][lane] <= mul_valid[stage - 1][lane];
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_mul
    txe_bf16_mul u_mul (
      .clk     (clk),
      .a       (mul_elem[lane]),
      .b       (mul_weight[lane]),
      .product (mul_product[lane])
    );
  end

  // Follow match, one stage ahead

  // We compare a following word's address with the adder output a cycle early, against the
  // address and follow bit that the slot holds after this edge, since the sum select behind
  // the compare reaches every bit of the slot. Each 16-bit group of the slot's word has its
  // own copy of the match (groups 0 and 1 in the lower half, 2 and 3 in the upper).
  logic follow_keep [DEPTH][LANES];
  logic follow_fill [DEPTH][LANES];
  logic follow_set [DEPTH][LANES][4];
  logic follow_hit [DEPTH][LANES][4];

  // feed_go arrives late, so it only picks between the match for the slot as it is and
  // the match for the word that would refill it.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        follow_keep[slot][lane] = ent_follow[slot] && (add_addr[2][lane] == ent_addr[slot]);
        follow_fill[slot][lane] = follow_keep[slot][lane];
        // A refilled slot follows when the word is busy, and a valid stage-2 sum with its
        // address already makes it busy, so word_busy is left out of this path.
        for (int word = 0; word < 2; word++) begin
          if (word_valid[word] && (slot_step(tail, word) == SLOT_W'(slot))) begin
            follow_fill[slot][lane] = word_read[word] && (add_addr[2][lane] == word_addr[word]);
          end
        end
        for (int group = 0; group < 4; group++) begin
          follow_set[slot][lane][group] = rst_n && !flush && add_valid[2][lane]
            && (add_half[2][lane] == 1'(group / 2))
            && (feed_go ? follow_fill[slot][lane] : follow_keep[slot][lane]);
        end
      end
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_follow
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      for (genvar group = 0; group < 4; group++) begin : g_group
        logic hit;

        // keep on the block stops synthesis from merging the identical copies.
        (* keep *)
        always_ff @(posedge clk) begin
          hit <= follow_set[slot][lane][group];
        end

        assign follow_hit[slot][lane][group] = hit;
      end
    end
  end

  // Word buffer contents with this cycle's products, read data and sums applied

  logic [23:0] now_prod [DEPTH][2];
  logic [1:0]  now_prod_ok [DEPTH];
  logic [31:0] now_old [DEPTH][2];
  logic [1:0]  now_old_ok [DEPTH];

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int half = 0; half < 2; half++) begin
        now_prod[slot][half] = ent_prod[slot][half];
      end
      now_prod_ok[slot] = ent_prod_ok[slot];
      for (int half = 0; half < 2; half++) begin
        now_old[slot][half] = ent_old[slot][half];
      end
      now_old_ok[slot] = ent_old_ok[slot];
      for (int lane = 0; lane < LANES; lane++) begin
        if (mul_valid[2][lane] && (mul_slot[2][lane] == SLOT_W'(slot))) begin
          now_prod[slot][mul_half[2][lane]] = mul_product[lane][31:8];
          now_prod_ok[slot][mul_half[2][lane]] = 1'b1;
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (ret_valid[RET_STAGES - 1][bank] && (ret_slot[RET_STAGES - 1][bank] == SLOT_W'(slot))) begin
          now_old[slot][0] = rdata_q[64 * bank +: 32];
          now_old[slot][1] = rdata_q[64 * bank + 32 +: 32];
          now_old_ok[slot] = 2'b11;
        end
      end
      // A following word takes every sum for its address. Sums leave the adder in stream
      // order, so the last one before issue is the youngest older contribution.
      for (int lane = 0; lane < LANES; lane++) begin
        for (int group = 0; group < 4; group++) begin
          if (follow_hit[slot][lane][group]) begin
            now_old[slot][group / 2][16 * (group % 2) +: 16] = add_sum[lane][16 * (group % 2) +: 16];
          end
        end
        for (int half = 0; half < 2; half++) begin
          if (follow_hit[slot][lane][2 * half]) begin
            now_old_ok[slot][half] = 1'b1;
          end
        end
      end
    end
  end

  // Issue: the next LANES elements in order into the adders

  logic              issue_take [LANES];
  logic [SLOT_W-1:0] issue_slot [LANES];
  logic              issue_half [LANES];
  logic              data_room;
  logic              reserve;
  logic [1:0]        issue_count;

  always_comb begin
    logic in_order;
    logic [1:0] position;
    logic blocked;
    logic needs_room;
    in_order = !flush;
    reserve = 1'b0;
    issue_count = 2'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      position = {1'b0, head_half} + 2'(lane);
      issue_slot[lane] = slot_step(head, int'(position[1]));
      issue_half[lane] = position[0];
      blocked = 1'b0;
      for (int stage = 0; stage < 3 && ent_follow[issue_slot[lane]]; stage++) begin
        for (int other = 0; other < LANES; other++) begin
          if (add_valid[stage][other] && (add_addr[stage][other] == ent_addr[issue_slot[lane]])
              && (add_half[stage][other] == issue_half[lane])) begin
            blocked = 1'b1;
          end
        end
      end
      needs_room = ent_out[issue_slot[lane]] && ent_addr[issue_slot[lane]][0] && issue_half[lane];
      in_order = in_order && ent_valid[issue_slot[lane]]
        && now_prod_ok[issue_slot[lane]][issue_half[lane]]
        && now_old_ok[issue_slot[lane]][issue_half[lane]]
        && !blocked && (!needs_room || data_room);
      issue_take[lane] = in_order;
      if (in_order) begin
        issue_count = issue_count + 2'd1;
        if (needs_room) begin
          reserve = 1'b1;
        end
      end
    end
  end

  logic [2:0]        issue_end;
  logic [1:0]        words_done;

  assign issue_end = {2'b00, head_half} + {1'b0, issue_count};
  assign words_done = issue_end[2:1];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      add_old[lane] <= now_old[issue_slot[lane]][issue_half[lane]];
      add_prod[lane] <= {now_prod[issue_slot[lane]][issue_half[lane]], 8'd0};
      add_addr[0][lane] <= ent_addr[issue_slot[lane]];
      add_half[0][lane] <= issue_half[lane];
      add_out[0][lane] <= ent_out[issue_slot[lane]];
      for (int stage = 1; stage < 4; stage++) begin
        add_addr[stage][lane] <= add_addr[stage - 1][lane];
        add_half[stage][lane] <= add_half[stage - 1][lane];
        add_out[stage][lane] <= add_out[stage - 1][lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || flush) begin
        for (int stage = 0; stage < 4; stage++) begin
          add_valid[stage][lane] <= 1'b0;
        end
      end else begin
        add_valid[0][lane] <= issue_take[lane];
        for (int stage = 1; stage < 4; stage++) begin
          add_valid[stage][lane] <= add_valid[stage - 1][lane];
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_add
    txe_fp32_add u_add (
      .clk (clk),
      .a   (add_old[lane]),
      .b   (add_prod[lane]),
      .sum (add_sum[lane])
    );
  end

  // Word buffer update

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int half = 0; half < 2; half++) begin
        ent_prod[slot][half] <= now_prod[slot][half];
        ent_old[slot][half] <= now_old[slot][half];
      end
      for (int word = 0; word < 2; word++) begin
        if (feed_go && word_valid[word] && (slot_step(tail, word) == SLOT_W'(slot))) begin
          ent_addr[slot] <= word_addr[word];
          ent_out[slot] <= word_out[word];
          ent_follow[slot] <= word_read[word] && word_busy[word];
          if (!word_read[word]) begin
            ent_old[slot][0] <= FP32_NEG_ZERO;
            ent_old[slot][1] <= FP32_NEG_ZERO;
          end else begin
            ent_old[slot][0] <= word_fwd[word][0];
            ent_old[slot][1] <= word_fwd[word][1];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (!rst_n || flush) begin
        ent_valid[slot] <= 1'b0;
        ent_prod_ok[slot] <= 2'b00;
        ent_old_ok[slot] <= 2'b00;
      end else begin
        ent_prod_ok[slot] <= now_prod_ok[slot];
        ent_old_ok[slot] <= now_old_ok[slot];
        for (int word = 0; word < 2; word++) begin
          if ((int'(words_done) > word) && (slot_step(head, word) == SLOT_W'(slot))) begin
            ent_valid[slot] <= 1'b0;
          end
        end
        for (int word = 0; word < 2; word++) begin
          if (feed_go && word_valid[word] && (slot_step(tail, word) == SLOT_W'(slot))) begin
            ent_valid[slot] <= 1'b1;
            ent_prod_ok[slot] <= 2'b00;
            if (!word_read[word]) begin
              ent_old_ok[slot] <= 2'b11;
            end else if (word_busy[word]) begin
              ent_old_ok[slot] <= word_fwd_ok[word];
            end else begin
              ent_old_ok[slot] <= 2'b00;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      head <= '0;
      head_half <= 1'b0;
      tail <= '0;
      ent_count <= '0;
    end else begin
      head <= slot_step(head, int'(words_done));
      head_half <= issue_end[0];
      if (feed_go) begin
        tail <= slot_step(tail, int'(new_words));
      end
      ent_count <= ent_count + COUNT_W'(feed_go ? new_words : 2'd0) - COUNT_W'(words_done);
    end
  end

  // Bank interface, registered on both sides

  logic [SLOT_W-1:0] read_slot [BANKS];
  logic [7:0]        read_row [BANKS];

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      read_slot[bank] = '0;
      read_row[bank] = 8'd0;
    end
    for (int word = 0; word < 2; word++) begin
      if (word_needs_read[word]) begin
        read_slot[word_addr[word][1:0]] = slot_step(tail, word);
        read_row[word_addr[word][1:0]] = word_addr[word][9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!rst_n || flush) begin
        for (int stage = 0; stage < RET_STAGES; stage++) begin
          ret_valid[stage][bank] <= 1'b0;
        end
      end else begin
        ret_valid[0][bank] <= feed_go && read_mask[bank];
        for (int stage = 1; stage < RET_STAGES; stage++) begin
          ret_valid[stage][bank] <= ret_valid[stage - 1][bank];
        end
      end
      ret_slot[0][bank] <= read_slot[bank];
      for (int stage = 1; stage < RET_STAGES; stage++) begin
        ret_slot[stage][bank] <= ret_slot[stage - 1][bank];
      end
    end
  end

  logic [3:0] bank_read;

  // The address and data flops store the complement and drive acc_addr and
  // acc_wdata from QN, because ASAP7 flops only have QN and these ports leave
  // little time. The enables keep their polarity so that a bench that starts
  // its flops at zero sees no access before the reset.
  logic [31:0]  acc_addr_n;
  logic [255:0] acc_wdata_n;

  assign bank_read = feed_go ? read_mask : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      acc_ce <= 4'd0;
      acc_we <= 4'd0;
    end else begin
      acc_ce <= write_mask | bank_read;
      acc_we <= write_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      acc_addr_n[8 * bank +: 8] <= ~(write_mask[bank] ? write_row[bank] : read_row[bank]);
      acc_wdata_n[64 * bank +: 64] <= ~write_word[bank];
    end
  end

  assign acc_addr = ~acc_addr_n;
  assign acc_wdata = ~acc_wdata_n;

  // Output and events

  logic abort_pulse;

  txe_comb_out u_out (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (flush),
    .hdr_push    (hdr_push),
    .hdr_flit    (in_data),
    .hdr_room    (hdr_room),
    .reserve     (reserve),
    .data_room   (data_room),
    .data_push   (out_push && !flush),
    .data_flit   (out_flit),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .abort_pulse (abort_pulse),
    .busy        (busy)
  );

  assign evt_abort = abort_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_elem <= 2'd0;
    end else begin
      evt_elem <= 2'd0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (add_valid[3][lane] && !flush) begin
          evt_elem <= 2'(lane + 1);
        end
      end
    end
  end

  // The checks start at the first reset, because the state before it is arbitrary.
  logic check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 1'b1;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n && check_armed) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          for (int group = 0; group < 4; group++) begin
            assert (follow_hit[slot][lane][group] === (ent_follow[slot] && add_valid[3][lane]
                && (add_addr[3][lane] == ent_addr[slot]) && (add_half[3][lane] == 1'(group / 2))))
              else $error("follow match of slot %0d lane %0d group %0d differs from the address compare",
                slot, lane, group);
          end
        end
      end
    end
  end

endmodule
