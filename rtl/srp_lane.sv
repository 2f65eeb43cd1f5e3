// Update lane that keeps the regularized Gram inverse of its tone groups and borders or downdates it on each move.
module srp_lane #(
  parameter int LANE = 0,
  parameter int LANES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_mode,

  // Gram write bus
  input  logic                      gram_wr_valid,
  input  logic [2:0]                gram_wr_bank,
  input  logic [7:0]                gram_wr_addr,
  input  logic [63:0]               gram_wr_data,

  // Move bus
  input  logic                      move_valid,
  input  logic [1:0]                move_op,
  input  logic [3:0]                move_add_station,
  input  logic [2:0]                move_add_slot,
  input  logic [2:0]                move_remove_slot,
  input  logic [7:0]                move_members,
  input  logic [31:0]               move_slot_station,
  input  logic [31:0]               cfg_a,
  output logic                      move_done,

  // Reciprocal requests
  output logic                      recip_req_valid,
  input  logic                      recip_req_ready,
  output logic [31:0]               recip_req_value,
  input  logic                      recip_rsp_valid,
  input  logic [31:0]               recip_rsp_value,

  // SINR records
  output logic                      sinr_valid,
  input  logic                      sinr_ready,
  output logic [2:0]                sinr_slot,
  output logic [31:0]               sinr_diag,
  output logic [31:0]               sinr_energy,
  output logic                      sinr_last,

  // Memory BIST
  input  logic                      bist_mode,
  input  logic                      bist_ce,
  input  logic                      bist_we,
  input  logic [7:0]                bist_addr,
  input  logic                      bist_data,
  input  logic                      bist_cmp,
  input  logic                      bist_clear,
  output logic [2*(8/LANES)-1:0]    bist_fail
);

  localparam int MACROS = 8 / LANES;
  localparam int TONES = 32 / LANES;
  localparam int PAIRS = MACROS / 2;
  localparam int MACRO_W = $clog2(MACROS);
  localparam int PAIR_W = (PAIRS > 1) ? $clog2(PAIRS) : 1;

  localparam logic [1:0] MOVE_ADD = 2'd1;
  localparam logic [1:0] MOVE_REMOVE = 2'd2;
  localparam logic [1:0] MOVE_SWAP = 2'd3;

  // Operations of the pipeline
  localparam logic [3:0] OP_NONE = 4'd0;
  localparam logic [3:0] OP_PREF = 4'd1;     // read B_mm of a tone group and request its reciprocal
  localparam logic [3:0] OP_GRAM = 4'd2;     // read the norm G_jj
  localparam logic [3:0] OP_UMUL = 4'd3;     // u_i += B_il b_l
  localparam logic [3:0] OP_SMUL = 4'd4;     // s -= Re(conj(b_i) u_i)
  localparam logic [3:0] OP_SA = 4'd5;       // s += a, clamped
  localparam logic [3:0] OP_DIRECT = 4'd6;   // B_ff = r
  localparam logic [3:0] OP_VMUL = 4'd7;     // v_i = r u_i
  localparam logic [3:0] OP_VUPD = 4'd8;     // B_il += v_i conj(u_l)
  localparam logic [3:0] OP_BORD = 4'd9;     // border -v_i
  localparam logic [3:0] OP_WMUL = 4'd10;    // w_i = r B_im
  localparam logic [3:0] OP_RUPD = 4'd11;    // B_il -= w_i B_ml

  localparam logic [1:0] MODE_ADD = 2'd0;
  localparam logic [1:0] MODE_ZERO = 2'd1;
  localparam logic [1:0] MODE_NORM = 2'd2;
  localparam logic [1:0] MODE_CLAMP = 2'd3;

  localparam int DEPTH = 9;                  // issue stage to rounding stage
  localparam int TONE_DELAY = 12;

  // HELPERS
  function automatic logic [4:0] inverse_pair(input logic [2:0] first, input logic [2:0] second);
    logic [2:0] low;
    logic [2:0] high;
    logic [4:0] base;
    low = (first < second) ? first : second;
    high = (first < second) ? second : first;
    case (low)
      3'd0: base = 5'd0;
      3'd1: base = 5'd7;
      3'd2: base = 5'd13;
      3'd3: base = 5'd18;
      3'd4: base = 5'd22;
      3'd5: base = 5'd25;
      default: base = 5'd27;
    endcase
    return base + 5'(high) - 5'(low) - 5'd1;
  endfunction

  function automatic logic [6:0] gram_pair(input logic [3:0] first, input logic [3:0] second);
    logic [3:0] low;
    logic [3:0] high;
    logic [6:0] base;
    low = (first < second) ? first : second;
    high = (first < second) ? second : first;
    case (low)
      4'd0: base = 7'd0;
      4'd1: base = 7'd15;
      4'd2: base = 7'd29;
      4'd3: base = 7'd42;
      4'd4: base = 7'd54;
      4'd5: base = 7'd65;
      4'd6: base = 7'd75;
      4'd7: base = 7'd84;
      4'd8: base = 7'd92;
      4'd9: base = 7'd99;
      4'd10: base = 7'd105;
      4'd11: base = 7'd110;
      4'd12: base = 7'd114;
      4'd13: base = 7'd117;
      default: base = 7'd119;
    endcase
    return base + 7'(high) - 7'(low) - 7'd1;
  endfunction

  // Lowest member at or above a slot. Bit 3 is set when there is none.
  function automatic logic [3:0] member_from(input logic [7:0] mask, input logic [3:0] slot);
    logic [3:0] found;
    found = 4'd8;
    for (int index = 7; index >= 0; index--) begin
      if (mask[index] && 4'(index) >= slot) begin
        found = 4'(index);
      end
    end
    return found;
  endfunction

  // Register files have seven entries; slot 7 borrows the entry of the slot that the step leaves out.
  function automatic logic [2:0] entry(input logic [2:0] slot, input logic [2:0] excluded);
    return (slot == 3'd7) ? excluded : slot;
  endfunction

  function automatic logic [MACRO_W-1:0] macro_of(input logic [3:0] tone);
    return MACRO_W'(tone);
  endfunction

  function automatic logic [1:0] base_of(input logic [3:0] tone);
    return 2'(tone >> MACRO_W);
  endfunction

  // BIST BUS
  logic bist_ce_q;
  logic bist_we_q;
  logic [7:0] bist_addr_q;
  logic bist_data_q;
  logic bist_cmp_q;
  logic bist_clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_cmp_q <= bist_cmp;
      bist_clear_q <= bist_clear;
    end
  end

  // GRAM WRITES
  logic gram_write;
  logic [MACRO_W-1:0] gram_write_bank;
  logic [7:0] gram_write_addr;
  logic [63:0] gram_write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      gram_write <= 1'b0;
      gram_write_bank <= '0;
      gram_write_addr <= '0;
      gram_write_data <= '0;
    end else begin
      gram_write <= gram_wr_valid && (32'(gram_wr_bank) / MACROS == LANE);
      gram_write_bank <= MACRO_W'(gram_wr_bank);
      gram_write_addr <= gram_wr_addr;
      gram_write_data <= gram_wr_data;
    end
  end

  // ISSUE STATE
  typedef enum logic [3:0] {
    S_IDLE,
    S_PREF0,
    S_RPREF,
    S_WM,
    S_RU,
    S_UHEAD,
    S_UM,
    S_SM,
    S_SA,
    S_VDIRECT,
    S_VM,
    S_VU,
    S_BO,
    S_END
  } issue_state_t;

  issue_state_t state;

  // MOVE
  logic [1:0] operation;
  logic [3:0] station;
  logic [2:0] add_slot;
  logic [2:0] remove_slot;
  logic [7:0] members;
  logic [31:0] slot_station;

  logic [7:0] remove_mask;
  logic [7:0] add_mask;
  logic [7:0] final_mask;
  logic [3:0] first_remove;
  logic [3:0] first_add;
  logic [3:0] last_add;

  always_ff @(posedge clk) begin
    if (rst) begin
      operation <= MOVE_ADD;
      station <= '0;
      add_slot <= '0;
      remove_slot <= '0;
      members <= '0;
      slot_station <= '0;
    end else if (move_valid && state == S_IDLE) begin
      operation <= move_op;
      station <= move_add_station;
      add_slot <= move_add_slot;
      remove_slot <= move_remove_slot;
      members <= move_members;
      slot_station <= move_slot_station;
    end
  end

  assign remove_mask = members & ~(8'd1 << remove_slot);
  assign add_mask = (operation == MOVE_SWAP) ? remove_mask : members;
  assign final_mask = (operation == MOVE_REMOVE) ? remove_mask : (add_mask | (8'd1 << add_slot));
  assign first_remove = member_from(remove_mask, 4'd0);
  assign first_add = member_from(add_mask, 4'd0);

  always_comb begin
    last_add = 4'd0;
    for (int index = 0; index < 8; index++) begin
      if (add_mask[index]) begin
        last_add = 4'(index);
      end
    end
  end

  // PIPELINE RECORD
  // Stage 0 presents the multiplicand reads and stage 2 selects the operands. Stages 3 and 4 multiply, stage 5
  // aligns, stage 6 accumulates and stages 7 and 8 round. The addend is read in stage 3 and the write is
  // presented in the cycle after stage 8, six cycles after its read.
  logic [3:0] stage_op [0:DEPTH-1];
  logic [2:0] stage_i [0:DEPTH-1];
  logic [2:0] stage_l [0:DEPTH-1];
  logic [3:0] stage_tone [0:DEPTH-1];
  logic [DEPTH-1:0] stage_first;
  logic [DEPTH-1:0] stage_last;

  logic [3:0] tone;
  logic [2:0] row;
  logic [2:0] column;

  // Issue decision
  logic [3:0] issue_op;
  logic [2:0] issue_i;
  logic [2:0] issue_l;
  logic [3:0] issue_tone;
  logic issue_first;
  logic issue_last;
  logic issue_inverse;
  logic [4:0] issue_inverse_word;
  logic issue_gram;
  logic [5:0] issue_gram_word;
  logic issue_gram_half;
  logic wanted;
  logic allowed;
  logic step;
  logic phase_end;

  issue_state_t next_state;
  logic [3:0] next_tone;
  logic [2:0] next_row;
  logic [2:0] next_column;

  // Hazard inputs
  logic fifo_ready;
  logic pop_pending;
  logic request_free;
  logic drained;
  logic energy_idle;

  // Station-pair word and half of the Gram value between the joining station and a slot.
  logic [2:0] gram_slot;
  logic [3:0] gram_station;
  logic [6:0] gram_pair_index;

  assign gram_slot = (state == S_SM) ? row : column;
  assign gram_station = slot_station[4*gram_slot +: 4];
  assign gram_pair_index = gram_pair(gram_station, station);

  // NEXT PHASE
  // An add runs U(k) and V(k) for each tone group and a remove runs Rem(k). A swap runs Rem(0) and U(0), then
  // Rem(k+1), V(k) and U(k+1), and ends with V of the last tone group, so that each reciprocal wait is covered.
  typedef enum logic [1:0] {
    PHASE_REMOVE,
    PHASE_U,
    PHASE_V
  } phase_t;

  phase_t ending;
  issue_state_t after_state;
  logic [3:0] after_tone;
  logic tone_finished;

  always_comb begin
    case (state)
      S_WM, S_RU: ending = PHASE_REMOVE;
      S_SA: ending = PHASE_U;
      default: ending = PHASE_V;
    endcase
  end

  function automatic issue_state_t remove_entry(input logic [1:0] kind, input logic [3:0] next);
    if (kind == MOVE_REMOVE && 32'(next) + 1 < TONES) begin
      return S_RPREF;
    end
    return S_WM;
  endfunction

  always_comb begin
    after_state = S_END;
    after_tone = tone;
    tone_finished = 1'b0;
    case (ending)
      PHASE_REMOVE: begin
        if (operation == MOVE_REMOVE) begin
          tone_finished = 1'b1;
          if (32'(tone) + 1 < TONES) begin
            after_state = remove_entry(operation, tone + 4'd1);
            after_tone = tone + 4'd1;
          end
        end else if (tone == 4'd0) begin
          after_state = S_UHEAD;
        end else begin
          after_state = S_VDIRECT;
          after_tone = tone - 4'd1;
        end
      end
      PHASE_U: begin
        if (operation == MOVE_SWAP && 32'(tone) + 1 < TONES) begin
          after_state = remove_entry(operation, tone + 4'd1);
          after_tone = tone + 4'd1;
        end else begin
          after_state = S_VDIRECT;
        end
      end
      default: begin
        tone_finished = 1'b1;
        if (32'(tone) + 1 < TONES) begin
          after_state = S_UHEAD;
          after_tone = tone + 4'd1;
        end
      end
    endcase
  end

  // OPERATION GENERATOR
  logic [3:0] after_row;
  logic [3:0] after_column;
  logic [3:0] after_remove_row;
  logic [3:0] after_remove_column;

  assign after_row = member_from(add_mask, 4'(row) + 4'd1);
  assign after_column = member_from(add_mask, 4'(column) + 4'd1);
  assign after_remove_row = member_from(remove_mask, 4'(row) + 4'd1);
  assign after_remove_column = member_from(remove_mask, 4'(column) + 4'd1);

  always_comb begin
    issue_op = OP_NONE;
    issue_i = row;
    issue_l = column;
    issue_tone = tone;
    issue_first = 1'b0;
    issue_last = 1'b0;
    issue_inverse = 1'b0;
    issue_inverse_word = inverse_pair(row, column);
    issue_gram = 1'b0;
    issue_gram_word = '0;
    issue_gram_half = 1'b0;
    wanted = 1'b0;
    phase_end = 1'b0;
    next_state = state;
    next_tone = tone;
    next_row = row;
    next_column = column;

    case (state)
      S_PREF0: begin
        wanted = 1'b1;
        issue_op = OP_PREF;
        issue_tone = 4'd0;
        issue_inverse = 1'b1;
        issue_inverse_word = 5'd28 + 5'(remove_slot >> 1);
        next_state = remove_entry(operation, 4'd0);
        next_tone = 4'd0;
        next_row = first_remove[2:0];
      end

      S_RPREF: begin
        wanted = 1'b1;
        issue_op = OP_PREF;
        issue_tone = tone + 4'd1;
        issue_inverse = 1'b1;
        issue_inverse_word = 5'd28 + 5'(remove_slot >> 1);
        next_state = S_WM;
        next_row = first_remove[2:0];
      end

      S_WM: begin
        wanted = (remove_mask != 8'd0);
        issue_op = OP_WMUL;
        issue_inverse = 1'b1;
        issue_inverse_word = inverse_pair(row, remove_slot);
        if (remove_mask == 8'd0) begin
          phase_end = 1'b1;
        end else if (after_remove_row[3]) begin
          next_state = S_RU;
          next_row = first_remove[2:0];
          next_column = first_remove[2:0];
        end else begin
          next_row = after_remove_row[2:0];
        end
      end

      S_RU: begin
        wanted = 1'b1;
        issue_op = OP_RUPD;
        if (!after_remove_column[3]) begin
          next_column = after_remove_column[2:0];
        end else if (!after_remove_row[3]) begin
          next_row = after_remove_row[2:0];
          next_column = after_remove_row[2:0];
        end else begin
          phase_end = 1'b1;
        end
      end

      S_UHEAD: begin
        wanted = 1'b1;
        issue_gram = 1'b1;
        issue_gram_word = 6'd60 + 6'(station >> 2);
        if (operation == MOVE_SWAP && 32'(tone) + 1 < TONES) begin
          issue_op = OP_PREF;
          issue_first = 1'b1;
          issue_tone = tone + 4'd1;
          issue_inverse = 1'b1;
          issue_inverse_word = 5'd28 + 5'(remove_slot >> 1);
        end else begin
          issue_op = OP_GRAM;
        end
        if (add_mask == 8'd0) begin
          next_state = S_SA;
        end else begin
          next_state = S_UM;
          next_row = first_add[2:0];
          next_column = first_add[2:0];
        end
      end

      S_UM: begin
        wanted = 1'b1;
        issue_op = OP_UMUL;
        issue_first = (4'(column) == first_add);
        issue_last = (4'(column) == last_add);
        issue_inverse = 1'b1;
        issue_inverse_word = (row == column) ? 5'd28 + 5'(row >> 1) : inverse_pair(row, column);
        issue_gram = 1'b1;
        issue_gram_word = gram_pair_index[6:1];
        issue_gram_half = gram_pair_index[0];
        if (!after_column[3]) begin
          next_column = after_column[2:0];
        end else if (!after_row[3]) begin
          next_row = after_row[2:0];
          next_column = first_add[2:0];
        end else begin
          next_state = S_SM;
          next_row = first_add[2:0];
        end
      end

      S_SM: begin
        wanted = 1'b1;
        issue_op = OP_SMUL;
        issue_first = (4'(row) == first_add);
        issue_gram = 1'b1;
        issue_gram_word = gram_pair_index[6:1];
        issue_gram_half = gram_pair_index[0];
        if (!after_row[3]) begin
          next_row = after_row[2:0];
        end else begin
          next_state = S_SA;
        end
      end

      S_SA: begin
        wanted = 1'b1;
        issue_op = OP_SA;
        issue_first = (add_mask == 8'd0);
        phase_end = 1'b1;
      end

      S_VDIRECT: begin
        wanted = 1'b1;
        issue_op = OP_DIRECT;
        if (add_mask == 8'd0) begin
          phase_end = 1'b1;
        end else begin
          next_state = S_VM;
          next_row = first_add[2:0];
        end
      end

      S_VM: begin
        wanted = 1'b1;
        issue_op = OP_VMUL;
        if (!after_row[3]) begin
          next_row = after_row[2:0];
        end else begin
          next_state = S_VU;
          next_row = first_add[2:0];
          next_column = first_add[2:0];
        end
      end

      S_VU: begin
        wanted = 1'b1;
        issue_op = OP_VUPD;
        if (!after_column[3]) begin
          next_column = after_column[2:0];
        end else if (!after_row[3]) begin
          next_row = after_row[2:0];
          next_column = after_row[2:0];
        end else begin
          next_state = S_BO;
          next_row = first_add[2:0];
        end
      end

      S_BO: begin
        wanted = 1'b1;
        issue_op = OP_BORD;
        if (!after_row[3]) begin
          next_row = after_row[2:0];
        end else begin
          phase_end = 1'b1;
        end
      end

      default: begin
      end
    endcase

    if (phase_end) begin
      next_state = after_state;
      next_tone = after_tone;
      next_row = first_remove[2:0];
    end
  end

  // HAZARDS
  logic reads_u;
  logic reads_v;
  logic [2:0] u_slot;
  logic [2:0] v_slot;
  logic file_conflict;
  logic memory_conflict;
  logic port_conflict;
  logic producer_busy;
  logic producer;
  logic needs_reciprocal;

  assign reads_u = (issue_op == OP_SMUL) || (issue_op == OP_VMUL) || (issue_op == OP_VUPD);
  assign reads_v = (issue_op == OP_VUPD) || (issue_op == OP_BORD) || (issue_op == OP_RUPD);
  assign u_slot = (issue_op == OP_VUPD) ? column : row;
  assign v_slot = row;
  assign producer = (issue_op == OP_PREF) || (issue_op == OP_SA);
  assign needs_reciprocal = (state == S_WM) || (state == S_VDIRECT);

  // A reader of a register-file entry issues seven cycles after its writer, and a reader of the inverse memory
  // ten cycles after a write to the same tone group.
  always_comb begin
    file_conflict = 1'b0;
    memory_conflict = 1'b0;
    producer_busy = 1'b0;
    for (int age = 0; age < DEPTH; age++) begin
      if (age < 6) begin
        if (reads_u && stage_op[age] == OP_UMUL && stage_last[age] && stage_i[age] == u_slot) begin
          file_conflict = 1'b1;
        end
        if (reads_v && (stage_op[age] == OP_VMUL || stage_op[age] == OP_WMUL) && stage_i[age] == v_slot) begin
          file_conflict = 1'b1;
        end
      end
      if ((issue_op == OP_UMUL || issue_op == OP_WMUL) && stage_tone[age] == tone
          && (stage_op[age] == OP_VUPD || stage_op[age] == OP_RUPD || stage_op[age] == OP_BORD
              || stage_op[age] == OP_DIRECT)) begin
        memory_conflict = 1'b1;
      end
      if (stage_op[age] == OP_PREF || stage_op[age] == OP_SA) begin
        producer_busy = 1'b1;
      end
    end
  end

  // The addend read of the operation now in stage 2 takes the same read port in the next cycle.
  assign port_conflict = issue_inverse && (stage_op[2] == OP_VUPD || stage_op[2] == OP_RUPD)
                       && macro_of(stage_tone[2]) == macro_of(issue_tone);

  assign allowed = !file_conflict && !memory_conflict && !port_conflict
                 && (!producer || (request_free && !producer_busy))
                 && (!needs_reciprocal || (fifo_ready && !pop_pending));
  assign step = (state != S_IDLE) && (state != S_END) && (wanted ? allowed : (!needs_reciprocal || (fifo_ready && !pop_pending)));

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      tone <= '0;
      row <= '0;
      column <= '0;
    end else if (state == S_IDLE) begin
      if (move_valid && move_op == MOVE_ADD) begin
        state <= S_UHEAD;
      end else if (move_valid) begin
        state <= S_PREF0;
      end
      tone <= '0;
    end else if (state == S_END) begin
      if (drained && energy_idle) begin
        state <= S_IDLE;
      end
    end else if (step) begin
      state <= next_state;
      tone <= next_tone;
      row <= next_row;
      column <= next_column;
    end
  end

  // PIPELINE RECORD SHIFT
  logic fire;
  assign fire = step && wanted;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int age = 0; age < DEPTH; age++) begin
        stage_op[age] <= OP_NONE;
        stage_i[age] <= '0;
        stage_l[age] <= '0;
        stage_tone[age] <= '0;
      end
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_op[0] <= fire ? issue_op : OP_NONE;
      stage_i[0] <= issue_i;
      stage_l[0] <= issue_l;
      stage_tone[0] <= issue_tone;
      for (int age = 1; age < DEPTH; age++) begin
        stage_op[age] <= stage_op[age-1];
        stage_i[age] <= stage_i[age-1];
        stage_l[age] <= stage_l[age-1];
        stage_tone[age] <= stage_tone[age-1];
      end
      stage_first <= {stage_first[DEPTH-2:0], issue_first};
      stage_last <= {stage_last[DEPTH-2:0], issue_last};
    end
  end

  // READ REQUESTS
  logic multiplicand_read;
  logic [MACRO_W-1:0] multiplicand_macro;
  logic [6:0] multiplicand_addr;
  logic addend_read;
  logic [MACRO_W-1:0] addend_macro;
  logic [6:0] addend_addr;
  logic gram_read;
  logic [MACRO_W-1:0] gram_read_bank;
  logic [7:0] gram_read_addr;
  logic gram_half_0;
  logic [MACRO_W-1:0] gram_bank_1;
  logic gram_half_1;
  logic [MACRO_W-1:0] gram_bank_2;
  logic gram_half_2;

  logic [3:0] op_2;
  logic [2:0] i_2;
  logic [2:0] l_2;
  logic [3:0] tone_2;

  assign op_2 = stage_op[2];
  assign i_2 = stage_i[2];
  assign l_2 = stage_l[2];
  assign tone_2 = stage_tone[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      multiplicand_read <= 1'b0;
      multiplicand_macro <= '0;
      multiplicand_addr <= '0;
      addend_read <= 1'b0;
      addend_macro <= '0;
      addend_addr <= '0;
      gram_read <= 1'b0;
      gram_read_bank <= '0;
      gram_read_addr <= '0;
      gram_half_0 <= 1'b0;
      gram_bank_1 <= '0;
      gram_half_1 <= 1'b0;
      gram_bank_2 <= '0;
      gram_half_2 <= 1'b0;
    end else begin
      multiplicand_read <= fire && issue_inverse;
      multiplicand_macro <= macro_of(issue_tone);
      multiplicand_addr <= {base_of(issue_tone), issue_inverse_word};
      gram_read <= fire && issue_gram;
      gram_read_bank <= macro_of(tone);
      gram_read_addr <= {base_of(tone), issue_gram_word};
      gram_half_0 <= issue_gram_half;
      gram_bank_1 <= gram_read_bank;
      gram_half_1 <= gram_half_0;
      gram_bank_2 <= gram_bank_1;
      gram_half_2 <= gram_half_1;
      addend_read <= (op_2 == OP_VUPD) || (op_2 == OP_RUPD);
      addend_macro <= macro_of(tone_2);
      addend_addr <= {base_of(tone_2), (i_2 == l_2) ? 5'd28 + 5'(i_2 >> 1) : inverse_pair(i_2, l_2)};
    end
  end

  // INVERSE MACROS
  logic [MACROS-1:0] main_reading;
  logic energy_read;
  logic [MACROS-1:0] energy_select;
  logic [6:0] energy_addr;
  logic [MACROS*64-1:0] inverse_rdata;
  logic [MACROS*64-1:0] inverse_data;

  logic write_valid;
  logic [MACRO_W-1:0] write_macro;
  logic [6:0] write_addr;
  logic [63:0] write_data;
  logic write_low;
  logic write_high;

  for (genvar b = 0; b < MACROS; b++) begin : gen_inv
    logic read_multiplicand;
    logic read_addend;
    logic read_enable;
    logic [6:0] read_addr;

    assign read_multiplicand = multiplicand_read && multiplicand_macro == MACRO_W'(b);
    assign read_addend = addend_read && addend_macro == MACRO_W'(b);
    assign main_reading[b] = read_multiplicand || read_addend;
    assign read_enable = main_reading[b] || (energy_read && energy_select[b]);
    assign read_addr = read_multiplicand ? multiplicand_addr : (read_addend ? addend_addr : energy_addr);

    srp_collar_tp #(
      .DEPTH (128),
      .WIDTH (64),
      .ADDR_W(7)
    ) u_collar (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .rd_en     (read_enable),
      .rd_addr   (read_addr),
      .wr_en     (write_valid && write_macro == MACRO_W'(b)),
      .wr_addr   (write_addr),
      .wdata     (write_data),
      .wmask_lo  (write_low),
      .wmask_hi  (write_high),
      .rdata     (inverse_rdata[b*64 +: 64]),
      .bist_mode (bist_mode),
      .bist_ce   (bist_ce_q),
      .bist_we   (bist_we_q),
      .bist_addr (bist_addr_q),
      .bist_data (bist_data_q),
      .bist_cmp  (bist_cmp_q),
      .bist_clear(bist_clear_q),
      .bist_fail (bist_fail[MACROS+b])
    );

    // Each macro has its own data register, so the row-energy reads can run beside the main reads.
    always_ff @(posedge clk) begin
      if (rst) begin
        inverse_data[b*64 +: 64] <= '0;
      end else begin
        inverse_data[b*64 +: 64] <= inverse_rdata[b*64 +: 64];
      end
    end
  end

  // GRAM BANKS
  logic [MACROS*64-1:0] gram_rdata;
  logic [PAIRS*64-1:0] gram_data;

  for (genvar b = 0; b < MACROS; b++) begin : gen_gram
    logic write_here;
    logic read_here;

    assign write_here = gram_write && gram_write_bank == MACRO_W'(b);
    assign read_here = gram_read && gram_read_bank == MACRO_W'(b);

    srp_collar_sp #(
      .DEPTH (256),
      .WIDTH (64),
      .ADDR_W(8)
    ) u_collar (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .ce        (write_here || read_here),
      .we        (write_here),
      .addr      (write_here ? gram_write_addr : gram_read_addr),
      .wdata     (gram_write_data),
      .rdata     (gram_rdata[b*64 +: 64]),
      .bist_mode (bist_mode),
      .bist_ce   (bist_ce_q),
      .bist_we   (bist_we_q),
      .bist_addr (bist_addr_q),
      .bist_data (bist_data_q),
      .bist_cmp  (bist_cmp_q),
      .bist_clear(bist_clear_q),
      .bist_fail (bist_fail[b])
    );
  end

  // Read data is registered per pair of banks and the pair is selected in the next cycle.
  for (genvar p = 0; p < PAIRS; p++) begin : gen_gram_pair
    always_ff @(posedge clk) begin
      if (rst) begin
        gram_data[p*64 +: 64] <= '0;
      end else begin
        gram_data[p*64 +: 64] <= gram_bank_1[0] ? gram_rdata[(2*p+1)*64 +: 64] : gram_rdata[2*p*64 +: 64];
      end
    end
  end

  // OPERAND SELECTION
  logic [63:0] inverse_word;
  logic [63:0] gram_word;
  logic [31:0] gram_value;
  logic [31:0] inverse_diag;
  logic [3:0] station_i_2;
  logic [3:0] station_l_2;

  logic [55:0] u_file [0:6];
  logic [55:0] v_file [0:6];
  logic [55:0] m_file [0:6];
  logic [55:0] u_read;
  logic [55:0] v_read;
  logic [55:0] m_read;

  logic [1:0] fifo_count;
  logic [31:0] fifo_head;
  logic [31:0] fifo_tail;

  logic [23:0] x_real;
  logic [23:0] x_imag;
  logic [7:0] x_exponent;
  logic [23:0] y_real;
  logic [23:0] y_imag;
  logic [7:0] y_exponent;
  logic conjugate_x;
  logic conjugate_y;
  logic negate;

  assign inverse_word = inverse_data[macro_of(tone_2)*64 +: 64];
  assign gram_word = gram_data[PAIR_W'(gram_bank_2 >> 1)*64 +: 64];
  assign gram_value = gram_half_2 ? gram_word[63:32] : gram_word[31:0];
  assign inverse_diag = i_2[0] ? inverse_word[63:32] : inverse_word[31:0];
  assign station_i_2 = slot_station[4*i_2 +: 4];
  assign station_l_2 = slot_station[4*l_2 +: 4];
  assign u_read = u_file[entry((op_2 == OP_VUPD) ? l_2 : i_2, add_slot)];
  assign v_read = v_file[entry(i_2, (op_2 == OP_RUPD) ? remove_slot : add_slot)];
  assign m_read = m_file[entry(l_2, remove_slot)];

  always_comb begin
    x_real = '0;
    x_imag = '0;
    x_exponent = '0;
    y_real = '0;
    y_imag = '0;
    y_exponent = '0;
    conjugate_x = 1'b0;
    conjugate_y = 1'b0;
    negate = 1'b0;
    case (op_2)
      OP_UMUL: begin
        if (i_2 == l_2) begin
          x_real = inverse_diag[31:8];
          x_exponent = inverse_diag[7:0];
        end else begin
          x_real = inverse_word[55:32];
          x_imag = inverse_word[31:8];
          x_exponent = inverse_word[7:0];
        end
        conjugate_x = (i_2 > l_2);
        y_real = {{8{gram_value[31]}}, gram_value[31:16]};
        y_imag = {{8{gram_value[15]}}, gram_value[15:0]};
        conjugate_y = (station_l_2 > station);
      end
      OP_SMUL: begin
        x_real = {{8{gram_value[31]}}, gram_value[31:16]};
        x_imag = {{8{gram_value[15]}}, gram_value[15:0]};
        conjugate_x = (station_i_2 < station);
        {y_real, y_imag, y_exponent} = u_read;
        negate = 1'b1;
      end
      OP_SA: begin
        x_real = cfg_a[31:8];
        x_exponent = cfg_a[7:0];
        y_real = 24'd1;
      end
      OP_VMUL: begin
        x_real = fifo_head[31:8];
        x_exponent = fifo_head[7:0];
        {y_real, y_imag, y_exponent} = u_read;
      end
      OP_VUPD: begin
        {x_real, x_imag, x_exponent} = v_read;
        {y_real, y_imag, y_exponent} = u_read;
        conjugate_y = 1'b1;
      end
      OP_BORD: begin
        {x_real, x_imag, x_exponent} = v_read;
        y_real = 24'd1;
        negate = 1'b1;
      end
      OP_WMUL: begin
        x_real = fifo_head[31:8];
        x_exponent = fifo_head[7:0];
        y_real = inverse_word[55:32];
        y_imag = inverse_word[31:8];
        y_exponent = inverse_word[7:0];
        conjugate_y = (i_2 > remove_slot);
      end
      OP_RUPD: begin
        {x_real, x_imag, x_exponent} = v_read;
        {y_real, y_imag, y_exponent} = m_read;
        conjugate_y = (l_2 < remove_slot);
        negate = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // ADDEND AND ACCUMULATOR CONTROL
  logic [3:0] op_5;
  logic [63:0] addend_word;
  logic addend_valid;
  logic addend_diagonal;
  logic [31:0] addend_diag;
  logic [23:0] addend_real;
  logic [23:0] addend_imag;
  logic [7:0] addend_exponent;
  logic [1:0] accumulate_mode;
  logic [3:0] op_7;
  logic real_only;
  logic [15:0] gram_norm;

  assign op_5 = stage_op[5];
  assign addend_word = inverse_data[macro_of(stage_tone[5])*64 +: 64];
  assign addend_valid = (op_5 == OP_VUPD) || (op_5 == OP_RUPD);
  assign addend_diagonal = (stage_i[5] == stage_l[5]);
  assign addend_diag = stage_i[5][0] ? addend_word[63:32] : addend_word[31:0];
  assign addend_real = addend_diagonal ? addend_diag[31:8] : addend_word[55:32];
  assign addend_imag = addend_diagonal ? 24'd0 : addend_word[31:8];
  assign addend_exponent = addend_diagonal ? addend_diag[7:0] : addend_word[7:0];

  // The mode is decoded from the record one stage ahead and registered, so that the accumulator's select lines start
  // at a flip-flop. The record shifts every cycle, so the register holds the decode of stage_op[6] and stage_first[6]
  // in every cycle; after reset both read as OP_NONE, whose mode is MODE_ADD.
  logic [1:0] accumulate_mode_next;

  // A bubble inside a sum adds a zero product, so it holds the partial sum.
  always_comb begin
    accumulate_mode_next = MODE_ADD;
    if (op_5 == OP_VMUL || op_5 == OP_VUPD || op_5 == OP_BORD || op_5 == OP_WMUL || op_5 == OP_RUPD) begin
      accumulate_mode_next = MODE_ZERO;
    end else if (op_5 == OP_UMUL) begin
      accumulate_mode_next = stage_first[5] ? MODE_ZERO : MODE_ADD;
    end else if (op_5 == OP_SMUL) begin
      accumulate_mode_next = stage_first[5] ? MODE_NORM : MODE_ADD;
    end else if (op_5 == OP_SA) begin
      accumulate_mode_next = stage_first[5] ? MODE_NORM : MODE_CLAMP;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_mode <= MODE_ADD;
    end else begin
      accumulate_mode <= accumulate_mode_next;
    end
  end

  assign op_7 = stage_op[7];
  assign real_only = (op_7 == OP_SA) || (op_7 == OP_SMUL)
                   || ((op_7 == OP_VUPD || op_7 == OP_RUPD) && stage_i[7] == stage_l[7]);

  // The border entry below the diagonal is stored as the conjugate of the rounded value.
  logic conjugate_result;

  assign conjugate_result = (stage_op[DEPTH-1] == OP_BORD) && (add_slot < stage_i[DEPTH-1]);

  // MULTIPLY-ACCUMULATE
  logic [23:0] result_real;
  logic [23:0] result_imag;
  logic [7:0] result_exponent;

  srp_lane_mac u_mac (
    .clk             (clk),
    .rst             (rst),
    .x_real          (x_real),
    .x_imag          (x_imag),
    .x_exponent      (x_exponent),
    .y_real          (y_real),
    .y_imag          (y_imag),
    .y_exponent      (y_exponent),
    .conjugate_x     (conjugate_x),
    .conjugate_y     (conjugate_y),
    .negate          (negate),
    .addend_valid    (addend_valid),
    .addend_real     (addend_real),
    .addend_imag     (addend_imag),
    .addend_exponent (addend_exponent),
    .accumulate_mode (accumulate_mode),
    .gram_norm       (gram_norm),
    .real_only       (real_only),
    .conjugate       (conjugate_result),
    .real_mantissa   (result_real),
    .imag_mantissa   (result_imag),
    .exponent        (result_exponent)
  );

  // RESULTS
  logic [3:0] op_8;
  logic [2:0] i_8;
  logic [2:0] l_8;
  logic [1:0] base_8;
  logic [55:0] result_complex;
  logic [31:0] result_rf;
  logic [2:0] border_low;
  logic [2:0] border_high;

  assign op_8 = stage_op[DEPTH-1];
  assign i_8 = stage_i[DEPTH-1];
  assign l_8 = stage_l[DEPTH-1];
  assign base_8 = base_of(stage_tone[DEPTH-1]);
  assign result_complex = {result_real, result_imag, result_exponent};
  assign result_rf = {result_real, result_exponent};
  assign border_low = (i_8 < add_slot) ? i_8 : add_slot;
  assign border_high = (i_8 < add_slot) ? add_slot : i_8;

  // Register files
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 7; index++) begin
        u_file[index] <= '0;
        v_file[index] <= '0;
        m_file[index] <= '0;
      end
    end else begin
      if (op_8 == OP_UMUL && stage_last[DEPTH-1]) begin
        u_file[entry(i_8, add_slot)] <= result_complex;
      end
      if (op_8 == OP_VMUL) begin
        v_file[entry(i_8, add_slot)] <= result_complex;
      end
      if (op_8 == OP_WMUL) begin
        v_file[entry(i_8, remove_slot)] <= result_complex;
      end
      if (op_2 == OP_WMUL) begin
        m_file[entry(i_2, remove_slot)] <= inverse_word[55:0];
      end
    end
  end

  // Inverse write-back
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_macro <= '0;
      write_addr <= '0;
      write_data <= '0;
      write_low <= 1'b0;
      write_high <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      write_macro <= macro_of(stage_tone[DEPTH-1]);
      write_low <= 1'b1;
      write_high <= 1'b1;
      case (op_8)
        OP_VUPD, OP_RUPD: begin
          write_valid <= 1'b1;
          if (i_8 == l_8) begin
            write_addr <= {base_8, 5'd28 + 5'(i_8 >> 1)};
            write_data <= {result_rf, result_rf};
            write_low <= ~i_8[0];
            write_high <= i_8[0];
          end else begin
            write_addr <= {base_8, inverse_pair(i_8, l_8)};
            write_data <= {8'd0, result_complex};
          end
        end
        OP_BORD: begin
          write_valid <= 1'b1;
          write_addr <= {base_8, inverse_pair(border_low, border_high)};
          write_data <= {8'd0, result_complex};
        end
        OP_DIRECT: begin
          write_valid <= 1'b1;
          write_addr <= {base_8, 5'd28 + 5'(add_slot >> 1)};
          write_data <= {fifo_head, fifo_head};
          write_low <= ~add_slot[0];
          write_high <= add_slot[0];
        end
        default: begin
        end
      endcase
    end
  end

  // Gram norm for the Schur complement
  always_ff @(posedge clk) begin
    if (rst) begin
      gram_norm <= '0;
    end else if (op_2 == OP_GRAM || (op_2 == OP_PREF && stage_first[2])) begin
      gram_norm <= gram_word[16*station[1:0] +: 16];
    end
  end

  // RECIPROCAL REQUESTS
  logic request_valid;
  logic [31:0] request_value;

  assign request_free = !request_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_value <= '0;
    end else if (op_2 == OP_PREF) begin
      request_valid <= 1'b1;
      request_value <= remove_slot[0] ? inverse_word[63:32] : inverse_word[31:0];
    end else if (op_8 == OP_SA) begin
      request_valid <= 1'b1;
      request_value <= result_rf;
    end else if (recip_req_ready) begin
      request_valid <= 1'b0;
    end
  end

  assign recip_req_valid = request_valid;
  assign recip_req_value = request_value;

  // Answers come back in request order. The head stays in use until its phase has drained and is then dropped.
  logic pop;
  logic reciprocal_busy;

  always_comb begin
    reciprocal_busy = 1'b0;
    for (int age = 0; age < DEPTH; age++) begin
      if (stage_op[age] == OP_DIRECT || (age < 3 && (stage_op[age] == OP_VMUL || stage_op[age] == OP_WMUL))) begin
        reciprocal_busy = 1'b1;
      end
    end
  end

  assign pop = pop_pending && !reciprocal_busy;
  assign fifo_ready = (fifo_count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
      pop_pending <= 1'b0;
    end else begin
      if (pop) begin
        pop_pending <= 1'b0;
      end else if (step && phase_end && (ending == PHASE_REMOVE || ending == PHASE_V)) begin
        pop_pending <= 1'b1;
      end

      case ({recip_rsp_valid, pop})
        2'b10: begin
          if (fifo_count == 2'd0) begin
            fifo_head <= recip_rsp_value;
          end else begin
            fifo_tail <= recip_rsp_value;
          end
          fifo_count <= fifo_count + 2'd1;
        end
        2'b01: begin
          fifo_head <= fifo_tail;
          fifo_count <= fifo_count - 2'd1;
        end
        2'b11: begin
          if (fifo_count == 2'd1) begin
            fifo_head <= recip_rsp_value;
          end else begin
            fifo_head <= fifo_tail;
            fifo_tail <= recip_rsp_value;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // ROW ENERGIES AND SINR RECORDS
  logic [TONE_DELAY-1:0] tone_delay;

  // A tone group goes to the row-energy pass once the last write of its final phase has landed.
  always_ff @(posedge clk) begin
    if (rst) begin
      tone_delay <= '0;
    end else begin
      tone_delay <= {tone_delay[TONE_DELAY-2:0], step && phase_end && tone_finished};
    end
  end

  srp_lane_energy #(
    .MACROS(MACROS),
    .TONES (TONES)
  ) u_energy (
    .clk         (clk),
    .rst         (rst),
    .start       (move_valid && state == S_IDLE),
    .members     (final_mask),
    .tone_ready  (tone_delay[TONE_DELAY-1]),
    .idle        (energy_idle),
    .main_reading(main_reading),
    .read_data   (inverse_data),
    .read_valid  (energy_read),
    .read_select (energy_select),
    .read_address(energy_addr),
    .sinr_valid  (sinr_valid),
    .sinr_ready  (sinr_ready),
    .sinr_slot   (sinr_slot),
    .sinr_diag   (sinr_diag),
    .sinr_energy (sinr_energy),
    .sinr_last   (sinr_last)
  );

  // MOVE DONE
  always_comb begin
    drained = !write_valid && !addend_read && !request_valid && (fifo_count == 2'd0) && !pop_pending
            && (tone_delay == '0);
    for (int age = 0; age < DEPTH; age++) begin
      if (stage_op[age] != OP_NONE) begin
        drained = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      move_done <= 1'b1;
    end else if (move_valid) begin
      move_done <= 1'b0;
    end else if (state == S_END && drained && energy_idle) begin
      move_done <= 1'b1;
    end
  end

endmodule
