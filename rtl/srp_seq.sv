// Search sequencer that runs each scheduler command as lane moves and keeps the ranked results.
module srp_seq #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_enable,
  input  logic             result_enable,
  input  logic             test_mode,
  input  logic             sch_cmd_valid,
  output logic             sch_cmd_ready,
  input  logic [31:0]      sch_cmd_data,
  output logic             sch_res_valid,
  input  logic             sch_res_ready,
  output logic [63:0]      sch_res_data,
  output logic             cmd_waiting,
  input  logic             ingress_idle,
  output logic             search_active,
  input  logic [31:0]      reg_a,
  input  logic [31:0]      reg_noise,
  input  logic [7:0]       reg_move_limit,
  input  logic [207:0]     reg_thr,
  output logic [31:0]      cfg_a,
  output logic [31:0]      cfg_noise,
  output logic [207:0]     cfg_thr,
  output logic             cfg_load,
  output logic             move_valid,
  output logic [1:0]       move_op,
  output logic [3:0]       move_add_station,
  output logic [2:0]       move_add_slot,
  output logic [2:0]       move_remove_slot,
  output logic [7:0]       move_members,
  output logic [31:0]      move_slot_station,
  input  logic [LANES-1:0] move_done,
  input  logic             recip_idle,
  output logic             move_clear,
  output logic             eval_start,
  output logic [7:0]       eval_members,
  input  logic             eval_done,
  input  logic [31:0]      eval_mcs,
  input  logic [15:0]      eval_score,
  output logic             busy,
  output logic [4:0]       ranked_count,
  output logic             bad_opcode,
  output logic [15:0]      perf_longest,
  output logic [15:0]      perf_moves,
  input  logic             res_req,
  input  logic [4:0]       res_addr,
  output logic             res_ack,
  output logic [31:0]      res_rdata,
  input  logic             axi_write_waiting,
  input  logic             axi_read_waiting,
  input  logic             bist_mode,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_data,
  input  logic             bist_cmp,
  input  logic             bist_clear,
  output logic             bist_fail
);

  localparam logic [3:0] OPCODE_SEARCH   = 4'd1;
  localparam logic [3:0] OPCODE_EVALUATE = 4'd2;
  localparam logic [1:0] MOVE_ADD    = 2'd1;
  localparam logic [1:0] MOVE_REMOVE = 2'd2;
  localparam logic [1:0] MOVE_SWAP   = 2'd3;

  // Lowest set bit of a station mask at or above a start station
  function automatic logic [4:0] first_station(input logic [15:0] mask, input logic [3:0] start);
    logic [15:0] above;
    logic [4:0]  found;
    above = mask & (16'hFFFF << start);
    found = 5'b10000;
    for (int station = 15; station >= 0; station--) begin
      if (above[station])
        found = 5'(station);
    end
    return found;
  endfunction

  function automatic logic [2:0] lowest_free(input logic [7:0] slots);
    logic [2:0] free;
    free = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (!slots[slot])
        free = 3'(slot);
    end
    return free;
  endfunction

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_GRANT,       // command held, waiting for the Gram banks
    SEQ_DECODE,
    SEQ_PLAN,        // choose the next move, or end
    SEQ_ISSUE,
    SEQ_SETTLE,
    SEQ_LANES,       // lanes and reciprocal unit finishing the move
    SEQ_SCORE,
    SEQ_DECIDE,
    SEQ_RECORD,      // MCS fields in station order, then into the ranked list
    SEQ_FINISH,
    SEQ_FETCH,
    SEQ_RESULT
  } seq_state_t;

  typedef enum logic [1:0] {
    PHASE_EVALUATE,
    PHASE_GROW,
    PHASE_PASS
  } phase_t;

  // Why the last move was made, so its score is used or ignored
  typedef enum logic [2:0] {
    KIND_EVALUATE,
    KIND_GROW,
    KIND_GROW_UNDO,
    KIND_SWAP,
    KIND_SWAP_UNDO
  } kind_t;

  seq_state_t state;
  phase_t     phase;
  kind_t      kind;

  // COMMAND PORT
  logic        ready;
  logic        held;
  logic        accept;
  logic        result_valid;
  logic        result_taken;
  logic        drain_write;
  logic        drain_read;
  logic        drain_write_next;
  logic        drain_read_next;
  logic [31:0] command;

  assign sch_cmd_ready = ready & port_enable;
  assign sch_res_valid = result_valid & result_enable;
  assign accept = sch_cmd_valid & sch_cmd_ready;
  assign result_taken = sch_res_valid & sch_res_ready;
  assign busy = held;

  // HELD ACCESSES
  // A rate-table or results access that waits through a search is carried out before the next command is accepted,
  // because that command's acceptance empties the ranked list and its search would hold the access again.
  assign drain_write_next = (search_active | drain_write) & axi_write_waiting;
  assign drain_read_next = (search_active | drain_read) & axi_read_waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_write <= 1'b0;
      drain_read <= 1'b0;
    end
    else begin
      drain_write <= drain_write_next;
      drain_read <= drain_read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
      held <= 1'b0;
      command <= '0;
      cfg_load <= 1'b0;
      cfg_a <= '0;
      cfg_noise <= '0;
      cfg_thr <= '0;
    end
    else begin
      cfg_load <= accept;
      if (accept) begin
        held <= 1'b1;
        command <= sch_cmd_data;
        cfg_a <= reg_a;
        cfg_noise <= reg_noise;
        cfg_thr <= reg_thr;
      end
      else if (result_taken) begin
        held <= 1'b0;
      end
      ready <= !(accept || (held && !result_taken) || drain_write_next || drain_read_next);
    end
  end

  // COMMAND FIELDS
  logic [7:0]  move_limit;
  logic [15:0] pool;
  logic [3:0]  kmax;
  logic [7:0]  budget;
  logic [3:0]  opcode;

  assign pool = command[15:0];
  assign opcode = command[31:28];
  assign kmax = (command[19:16] == 4'd0 || command[19:16] > 4'd8) ? 4'd8 : command[19:16];
  assign budget = (command[27:20] < move_limit) ? command[27:20] : move_limit;

  always_ff @(posedge clk) begin
    if (rst)
      move_limit <= '0;
    else if (accept)
      move_limit <= reg_move_limit;
  end

  // GROUP
  logic [7:0]  members;          // occupied slots
  logic [31:0] slot_station;
  logic [15:0] group;            // member stations
  logic [3:0]  group_size;
  logic [7:0]  slot_match;
  logic [2:0]  match_slot;
  logic [3:0]  match_station;

  always_comb begin
    group_size = '0;
    for (int slot = 0; slot < 8; slot++)
      group_size = group_size + 4'(members[slot]);
  end

  // Slot of a member station
  always_comb begin
    match_slot = '0;
    for (int slot = 0; slot < 8; slot++) begin
      slot_match[slot] = members[slot] && slot_station[4*slot +: 4] == match_station;
      if (slot_match[slot])
        match_slot = 3'(slot);
    end
  end

  // SEARCH STATE
  logic [7:0]  trials;
  logic [15:0] best;
  logic        was_empty;
  logic [3:0]  scan;             // next pool station to try while growing
  logic        scan_done;
  logic [3:0]  leaving;
  logic [3:0]  joining;
  logic [4:0]  next_pool;
  logic [4:0]  next_member;
  logic [4:0]  next_candidate;
  logic [15:0] candidates;

  assign candidates = pool & ~group;
  assign next_pool = scan_done ? 5'b10000 : first_station(pool, scan);
  assign next_member = first_station(group, leaving);
  assign next_candidate = first_station(candidates, joining);

  // MOVE PORT REGISTERS
  logic [LANES-1:0] done_seen;
  logic             recip_idle_seen;
  logic [1:0]       settle;
  logic [15:0]      move_timer;
  logic             move_eight;
  logic [3:0]       planned_station;   // station that joins, or leaves by a remove
  logic [3:0]       planned_leaving;   // station that leaves by a swap

  always_ff @(posedge clk) begin
    if (rst) begin
      done_seen <= '0;
      recip_idle_seen <= 1'b0;
    end
    else begin
      done_seen <= move_done;
      recip_idle_seen <= recip_idle;
    end
  end

  // RECORD
  logic [3:0]  record_station;
  logic [31:0] record_fields;
  logic [3:0]  station_mcs;
  logic        rank_insert;
  logic        rank_idle;
  logic [4:0]  rank_count;
  logic        rank_read;
  logic [3:0]  rank_index;
  logic        rank_read_done;
  logic [63:0] rank_data;

  always_comb begin
    station_mcs = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (members[slot] && slot_station[4*slot +: 4] == record_station)
        station_mcs = eval_mcs[4*slot +: 4];
    end
  end

  assign ranked_count = rank_count;

  // MAIN SEQUENCE
  always_comb begin
    case (state)
      SEQ_PLAN, SEQ_ISSUE: match_station = (phase == PHASE_PASS) ? planned_leaving : planned_station;
      default:             match_station = planned_station;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= SEQ_IDLE;
      phase <= PHASE_EVALUATE;
      kind <= KIND_EVALUATE;
      cmd_waiting <= 1'b0;
      search_active <= 1'b0;
      bad_opcode <= 1'b0;
      members <= '0;
      slot_station <= '0;
      group <= '0;
      trials <= '0;
      best <= '0;
      was_empty <= 1'b0;
      scan <= '0;
      scan_done <= 1'b0;
      leaving <= '0;
      joining <= '0;
      planned_station <= '0;
      planned_leaving <= '0;
      move_valid <= 1'b0;
      move_clear <= 1'b0;
      move_op <= '0;
      move_add_station <= '0;
      move_add_slot <= '0;
      move_remove_slot <= '0;
      move_members <= '0;
      move_slot_station <= '0;
      eval_start <= 1'b0;
      eval_members <= '0;
      settle <= '0;
      move_timer <= '0;
      move_eight <= 1'b0;
      perf_longest <= '0;
      perf_moves <= '0;
      record_station <= '0;
      record_fields <= '0;
      rank_insert <= 1'b0;
      rank_read <= 1'b0;
      rank_index <= '0;
      result_valid <= 1'b0;
      sch_res_data <= '0;
    end
    else begin
      bad_opcode <= 1'b0;
      move_valid <= 1'b0;
      move_clear <= 1'b0;
      eval_start <= 1'b0;
      rank_insert <= 1'b0;
      rank_read <= 1'b0;
      if (move_timer != 16'hFFFF)
        move_timer <= move_timer + 16'd1;

      case (state)
        SEQ_IDLE: begin
          if (accept) begin
            cmd_waiting <= 1'b1;
            perf_longest <= '0;
            perf_moves <= '0;
            state <= SEQ_GRANT;
          end
        end

        // A search reads only complete Gram sets, so it waits for the ingress to drain.
        SEQ_GRANT: begin
          if (ingress_idle) begin
            cmd_waiting <= 1'b0;
            search_active <= 1'b1;
            state <= SEQ_DECODE;
          end
        end

        SEQ_DECODE: begin
          members <= '0;
          group <= '0;
          trials <= '0;
          best <= '0;
          scan <= '0;
          scan_done <= 1'b0;
          if (opcode != OPCODE_SEARCH && opcode != OPCODE_EVALUATE) begin
            bad_opcode <= 1'b1;
            state <= SEQ_FINISH;
          end
          else if (pool == '0) begin
            state <= SEQ_FINISH;
          end
          else begin
            if (opcode == OPCODE_EVALUATE)
              phase <= PHASE_EVALUATE;
            else
              phase <= PHASE_GROW;
            state <= SEQ_PLAN;
          end
        end

        SEQ_PLAN: begin
          move_members <= members;
          move_slot_station <= slot_station;
          move_add_slot <= lowest_free(members);
          case (phase)
            PHASE_EVALUATE: begin
              if (!next_pool[4] && group_size != 4'd8) begin
                kind <= KIND_EVALUATE;
                move_op <= MOVE_ADD;
                move_add_station <= next_pool[3:0];
                planned_station <= next_pool[3:0];
                scan <= next_pool[3:0] + 4'd1;
                scan_done <= next_pool[3:0] == 4'd15;
                state <= SEQ_ISSUE;
              end
              else begin
                state <= SEQ_RECORD;
                record_station <= 4'd15;
                record_fields <= '0;
              end
            end
            PHASE_GROW: begin
              if (group_size == kmax || trials == budget || next_pool[4]) begin
                phase <= PHASE_PASS;
                leaving <= '0;
                joining <= '0;
                if (trials == budget)
                  state <= SEQ_FINISH;
              end
              else begin
                kind <= KIND_GROW;
                move_op <= MOVE_ADD;
                move_add_station <= next_pool[3:0];
                planned_station <= next_pool[3:0];
                was_empty <= group_size == 4'd0;
                scan <= next_pool[3:0] + 4'd1;
                scan_done <= next_pool[3:0] == 4'd15;
                trials <= trials + 8'd1;
                state <= SEQ_ISSUE;
              end
            end
            default: begin
              // A pass tries every member in station order against every candidate in station order.
              if (next_member[4]) begin
                state <= SEQ_FINISH;
              end
              else if (next_candidate[4]) begin
                leaving <= next_member[3:0] + 4'd1;
                joining <= '0;
                if (next_member[3:0] == 4'd15)
                  state <= SEQ_FINISH;
              end
              else if (trials == budget) begin
                state <= SEQ_FINISH;
              end
              else begin
                kind <= KIND_SWAP;
                move_op <= MOVE_SWAP;
                move_add_station <= next_candidate[3:0];
                planned_station <= next_candidate[3:0];
                planned_leaving <= next_member[3:0];
                trials <= trials + 8'd1;
                state <= SEQ_ISSUE;
              end
            end
          endcase
        end

        // The remove slot is found here, one cycle after the leaving station is chosen.
        SEQ_ISSUE: begin
          if (&done_seen) begin
            move_remove_slot <= match_slot;
            if (move_op == MOVE_SWAP)
              move_add_slot <= lowest_free(members & ~slot_match);
            move_valid <= 1'b1;
            move_clear <= 1'b1;
            move_timer <= 16'd0;
            move_eight <= group_size == 4'd8;
            if (perf_moves != 16'hFFFF)
              perf_moves <= perf_moves + 16'd1;
            settle <= 2'd3;
            state <= SEQ_SETTLE;
          end
        end

        // move_done falls the cycle after move_valid and reaches here a cycle later.
        SEQ_SETTLE: begin
          if (settle == 2'd3) begin
            case (move_op)
              MOVE_ADD: begin
                members[move_add_slot] <= 1'b1;
                for (int slot = 0; slot < 8; slot++)
                  if (move_add_slot == 3'(slot))
                    slot_station[4*slot +: 4] <= move_add_station;
                group[move_add_station] <= 1'b1;
              end
              MOVE_REMOVE: begin
                members[move_remove_slot] <= 1'b0;
                group[planned_station] <= 1'b0;
              end
              default: begin
                members[move_remove_slot] <= 1'b0;
                members[move_add_slot] <= 1'b1;
                for (int slot = 0; slot < 8; slot++)
                  if (move_add_slot == 3'(slot))
                    slot_station[4*slot +: 4] <= move_add_station;
                group[planned_leaving] <= 1'b0;
                group[move_add_station] <= 1'b1;
              end
            endcase
          end
          settle <= settle - 2'd1;
          if (settle == 2'd1)
            state <= SEQ_LANES;
        end

        SEQ_LANES: begin
          if (&done_seen && recip_idle_seen) begin
            eval_start <= 1'b1;
            eval_members <= members;
            state <= SEQ_SCORE;
          end
        end

        SEQ_SCORE: begin
          if (eval_done) begin
            if (move_eight || group_size == 4'd8) begin
              if (move_timer > perf_longest)
                perf_longest <= move_timer;
            end
            state <= SEQ_DECIDE;
          end
        end

        SEQ_DECIDE: begin
          state <= SEQ_PLAN;
          case (kind)
            KIND_GROW: begin
              if (was_empty || eval_score > best) begin
                best <= eval_score;
                record_station <= 4'd15;
                record_fields <= '0;
                state <= SEQ_RECORD;
              end
              else begin
                // The station just added leaves again, and the trial count stays.
                kind <= KIND_GROW_UNDO;
                move_members <= members;
                move_slot_station <= slot_station;
                move_op <= MOVE_REMOVE;
                state <= SEQ_ISSUE;
              end
            end
            KIND_SWAP: begin
              if (eval_score > best) begin
                best <= eval_score;
                leaving <= '0;
                joining <= '0;
                record_station <= 4'd15;
                record_fields <= '0;
                state <= SEQ_RECORD;
              end
              else begin
                kind <= KIND_SWAP_UNDO;
                move_members <= members;
                move_slot_station <= slot_station;
                move_op <= MOVE_SWAP;
                move_add_station <= planned_leaving;
                planned_leaving <= planned_station;
                planned_station <= planned_leaving;
                state <= SEQ_ISSUE;
              end
            end
            KIND_SWAP_UNDO: begin
              joining <= planned_leaving + 4'd1;
              if (planned_leaving == 4'd15) begin
                leaving <= planned_station + 4'd1;
                joining <= '0;
                if (planned_station == 4'd15)
                  state <= SEQ_FINISH;
              end
            end
            default: begin
            end
          endcase
        end

        // One station a cycle from 15 down, so the lowest member ends in the lowest field.
        SEQ_RECORD: begin
          if (group[record_station])
            record_fields <= {record_fields[27:0], station_mcs};
          record_station <= record_station - 4'd1;
          if (record_station == 4'd0) begin
            state <= SEQ_FINISH;
            if (kind != KIND_EVALUATE)
              state <= SEQ_PLAN;
          end
        end

        SEQ_FINISH: begin
          if (rank_idle && !rank_insert) begin
            if (rank_count == '0) begin
              sch_res_data <= '0;
              result_valid <= 1'b1;
              state <= SEQ_RESULT;
            end
            else begin
              rank_read <= 1'b1;
              rank_index <= '0;
              state <= SEQ_FETCH;
            end
          end
        end

        SEQ_FETCH: begin
          if (rank_read_done) begin
            sch_res_data <= rank_data;
            result_valid <= 1'b1;
            state <= SEQ_RESULT;
          end
        end

        default: begin
          if (result_taken) begin
            result_valid <= 1'b0;
            search_active <= 1'b0;
            state <= SEQ_IDLE;
          end
        end
      endcase

      // The finished record enters the list while the next move runs.
      if (state == SEQ_RECORD && record_station == 4'd0)
        rank_insert <= 1'b1;
    end
  end

  // RANKED LIST
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        axi_read;
  logic [3:0]  axi_index;

  srp_seq_rank u_rank (
    .clk          (clk),
    .rst          (rst),
    .clear        (accept),
    .insert_valid (rank_insert),
    .insert_entry ({eval_score, record_fields, group}),
    .count        (rank_count),
    .idle         (rank_idle),
    .read_valid   (rank_read | axi_read),
    .read_index   (rank_read ? rank_index : axi_index),
    .read_done    (rank_read_done),
    .read_data    (rank_data),
    .macro_ce     (macro_ce),
    .macro_we     (macro_we),
    .macro_addr   (macro_addr),
    .macro_wdata  (macro_wdata),
    .macro_rdata  (macro_rdata)
  );

  // RESULTS MACRO
  logic       bist_ce_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_cmp_q;
  logic       bist_clear_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce_q <= 1'b0;
      bist_we_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end
    else begin
      bist_ce_q <= bist_ce;
      bist_we_q <= bist_we;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
      bist_cmp_q <= bist_cmp;
      bist_clear_q <= bist_clear;
    end
  end

  srp_collar_sp #(
    .DEPTH  (256),
    .WIDTH  (64),
    .ADDR_W (8)
  ) u_collar (
    .clk        (clk),
    .rst        (rst),
    .test_mode  (test_mode),
    .ce         (macro_ce),
    .we         (macro_we),
    .addr       (macro_addr),
    .wdata      (macro_wdata),
    .rdata      (macro_rdata),
    .bist_mode  (bist_mode),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_data  (bist_data_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clear (bist_clear_q),
    .bist_fail  (bist_fail)
  );

  // RESULTS ACCESS FROM AXI4-LITE
  // Entries past the end of the list read zero, since the list is emptied when a command is accepted.
  typedef enum logic [1:0] {
    AXI_IDLE,
    AXI_READ,
    AXI_ACK
  } axi_state_t;

  axi_state_t axi_state;
  logic       axi_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_state <= AXI_IDLE;
      axi_read <= 1'b0;
      axi_index <= '0;
      axi_high <= 1'b0;
      res_ack <= 1'b0;
      res_rdata <= '0;
    end
    else begin
      axi_read <= 1'b0;
      case (axi_state)
        AXI_IDLE: begin
          if (res_req && !search_active && rank_idle && !rank_insert && !rank_read && !axi_read) begin
            axi_index <= res_addr[4:1];
            axi_high <= res_addr[0];
            axi_read <= 1'b1;
            axi_state <= AXI_READ;
          end
        end
        AXI_READ: begin
          if (rank_read_done) begin
            if ({1'b0, axi_index} >= rank_count)
              res_rdata <= '0;
            else
              res_rdata <= axi_high ? rank_data[63:32] : rank_data[31:0];
            res_ack <= 1'b1;
            axi_state <= AXI_ACK;
          end
        end
        default: begin
          if (!res_req) begin
            res_ack <= 1'b0;
            axi_state <= AXI_IDLE;
          end
        end
      endcase
    end
  end

endmodule
