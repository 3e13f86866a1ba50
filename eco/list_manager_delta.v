// Release 1.3 change of the list manager, as logic between the release 1.2
// registers' next state and their D pins
//
// Ports ending in _qn read a register's QN output, ports ending in _d read
// the net on a register's D pin in release 1.2, and each _d_new output
// drives that D pin instead. The port table beside this file names every
// register. The changes match the patched RTL exactly, for every register
// state and with the reset either way, since the equivalence check compares
// the next state of each register with the resynthesized RTL. The banks'
// command_ready and the spill branch's condition are rebuilt here from their
// registers, because no net of the release carries them alone.
module tsm_list_manager_delta (
  // Core reset, synchronized (QN of its second stage)
  input wire core_reset_qn,

  // List manager registers
  input wire [5:0] state_qn,
  input wire [4:0] return_state_qn,
  input wire link_lost_pending_qn,
  input wire fire_waiting_qn,
  input wire tx_up_qn,
  input wire handed_back_qn,
  input wire available_two_qn,
  input wire [7:0] refill_pick_qn,
  input wire [7:0] request_seen_qn,
  input wire [3:0] slot_valid_qn,
  input wire [11:0] slot_state_qn,
  input wire [3:0] slot_sent_qn,
  input wire [43:0] slot_counter_qn,
  input wire [3:0] slot_blocked_qn,
  input wire [3:0] confirm_ack_match_qn,
  input wire [3:0] rx_type_qn,
  input wire [10:0] op_counter_qn,
  input wire [31:0] op_value_qn,

  // Received beat waiting (link layer) and the banks' request ports
  input wire rx_valid_qn,
  input wire [7:0] request_valid_qn,
  input wire [7:0] request_kind_qn,

  // Bank registers behind command_ready
  input wire [7:0] bank_clearing_qn,
  input wire [7:0] bank_in_flight_qn,
  input wire [31:0] bank_row_count_qn,
  input wire [7:0] bank_s3_push_qn,
  input wire [7:0] bank_s0_valid_qn,
  input wire [7:0] bank_s1_valid_qn,
  input wire [7:0] bank_s2_valid_qn,

  // Spill branch: store level, its wait, the skip flag and the victim selector's output
  input wire level_low_qn,
  input wire [7:0] near_wait_qn,
  input wire spill_skip_qn,
  input wire best_valid_qn,
  input wire [10:0] best_counter_qn,
  input wire drop_valid_qn,
  input wire [10:0] drop_counter_qn,
  input wire [3:0] dropped_hold_qn,
  input wire [10:0] dropped_counter_qn,

  // Release 1.2 next state
  input wire [5:0] state_d,
  input wire [4:0] return_state_d,
  input wire [2:0] command_bank_d,
  input wire [1:0] op_slot_d,
  input wire [10:0] op_counter_d,
  input wire [31:0] op_value_d,
  input wire [75:1] command_q_d,
  input wire [7:0] command_valid_d,
  input wire [11:0] slot_state_d,
  input wire drop_valid_d,
  input wire [10:0] drop_counter_d,

  // Release 1.3 next state
  output wire [5:0] state_d_new,
  output wire [4:0] return_state_d_new,
  output wire [2:0] command_bank_d_new,
  output wire [1:0] op_slot_d_new,
  output wire [10:0] op_counter_d_new,
  output wire [31:0] op_value_d_new,
  output wire [75:1] command_q_d_new,
  output wire [7:0] command_valid_d_new,
  output wire [11:0] slot_state_d_new,
  output wire drop_valid_d_new,
  output wire [10:0] drop_counter_d_new
);

  // States and codes of the release
  localparam [5:0] STATE_IDLE = 6'd0;
  localparam [5:0] STATE_COMMAND = 6'd1;
  localparam [5:0] STATE_RX = 6'd6;
  localparam [4:0] STATE_CONFIRM_DONE = 5'd9;
  localparam [4:0] STATE_POST_START = 5'd13;
  localparam [4:0] STATE_SPILL_START = 5'd19;
  localparam [4:0] STATE_MERGE_START = 5'd27;
  localparam [2:0] SLOT_SPILL_HELD = 3'd0;
  localparam [2:0] SLOT_REFILL_WAITING = 3'd1;
  localparam [2:0] SLOT_REFILL_REQUESTED = 3'd2;
  localparam [2:0] SLOT_REFILL_DISCARD = 3'd4;
  localparam [2:0] SLOT_REFILL_COMPLETE = 3'd5;
  localparam [2:0] SLOT_REFILL_CONFIRMING = 3'd6;
  localparam [2:0] SLOT_REFILL_CONFIRMED = 3'd7;
  localparam [3:0] BEAT_CONFIRM_ACK = 4'hC;

  wire running = ~core_reset_qn;
  wire [5:0] state = ~state_qn;
  wire [4:0] return_state = ~return_state_qn;
  wire [3:0] slot_valid = ~slot_valid_qn;
  wire [11:0] slot_state = ~slot_state_qn;
  wire [3:0] slot_sent = ~slot_sent_qn;
  wire [43:0] slot_counter = ~slot_counter_qn;
  wire [3:0] confirm_ack_match = ~confirm_ack_match_qn;
  wire [3:0] slot_blocked = ~slot_blocked_qn;

  // Bank command_ready, as each bank forms it
  wire [7:0] bank_ready;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_ready
      wire room_idle;
      wire room_requesting;

      tsm_bank_room_delta u_room (
        .clearing_qn      (bank_clearing_qn[i]),
        .in_flight_qn     (bank_in_flight_qn[i]),
        .row_count_qn     (bank_row_count_qn[4*i+3:4*i]),
        .s3_push_qn       (bank_s3_push_qn[i]),
        .s0_valid_qn      (bank_s0_valid_qn[i]),
        .s1_valid_qn      (bank_s1_valid_qn[i]),
        .s2_valid_qn      (bank_s2_valid_qn[i]),
        .room_idle        (room_idle),
        .room_requesting  (room_requesting)
      );

      tsm_bank_ready_delta u_ready (
        .room_idle        (room_idle),
        .room_requesting  (room_requesting),
        .request_valid_qn (request_valid_qn[i]),
        .ready            (bank_ready[i])
      );
    end
  endgenerate

  // Table decode
  wire [3:0] slot_free;
  wire [3:0] slot_refill;
  wire [3:0] slot_discard;
  wire [3:0] slot_unsent_spill;
  wire [3:0] slot_unsent_single;
  wire [3:0] slot_waiting;
  wire [3:0] slot_confirmed;
  wire [3:0] slot_mergeable;
  wire [31:0] slot_bank_select;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_slot
      wire [2:0] code = slot_state[3*i+2:3*i];
      assign slot_free[i] = ~slot_valid[i];
      assign slot_refill[i] = slot_valid[i] & (code != SLOT_SPILL_HELD);
      assign slot_discard[i] = slot_valid[i] & (code == SLOT_REFILL_DISCARD);
      assign slot_unsent_spill[i] = slot_valid[i] & (code == SLOT_SPILL_HELD) & ~slot_sent[i];
      assign slot_unsent_single[i] = slot_valid[i] & ~slot_sent[i]
                                     & ((code == SLOT_REFILL_REQUESTED) | (code == SLOT_REFILL_CONFIRMING));
      assign slot_waiting[i] = slot_valid[i] & (code == SLOT_REFILL_WAITING);
      assign slot_confirmed[i] = slot_valid[i] & (code == SLOT_REFILL_CONFIRMED);
      assign slot_mergeable[i] = slot_valid[i] & (code == SLOT_REFILL_COMPLETE) & ~slot_blocked[i];
      wire [10:0] counter = slot_counter[11*i+10:11*i];
      assign slot_bank_select[8*i+7:8*i] = 8'd1 << (counter[2:0] ^ counter[5:3] ^ counter[8:6]);
    end
  endgenerate

  wire [2:0] refill_slots_used = slot_refill[0] + slot_refill[1] + slot_refill[2] + slot_refill[3];
  wire refill_room = (|slot_free) & (refill_slots_used < 3'd3);
  wire refill_offered = |(~refill_pick_qn & request_seen_qn);
  wire reserve_possible = (|slot_waiting) & ~available_two_qn;

  // Idle with every branch above the confirm idle
  wire idle_reaches_confirm = (state == STATE_IDLE) & link_lost_pending_qn & rx_valid_qn
                              & ~(|slot_discard) & fire_waiting_qn
                              & ~(~tx_up_qn & (|slot_unsent_spill))
                              & ~(~tx_up_qn & (|slot_unsent_single))
                              & ~(refill_offered & refill_room)
                              & ~(refill_offered & handed_back_qn)
                              & ~reserve_possible;

  // Spill branch below the confirm
  wire [10:0] best_counter = ~best_counter_qn;
  wire victim_valid = ~best_valid_qn
                      & ~(~drop_valid_qn & (~drop_counter_qn == best_counter))
                      & ~((dropped_hold_qn != 4'hF) & (~dropped_counter_qn == best_counter));
  wire spill_wanted = (~level_low_qn & (near_wait_qn == 8'hFF)) | ((|slot_waiting) & available_two_qn);
  wire spill = spill_wanted & victim_valid & (|slot_free) & spill_skip_qn;

  // Change 1: the confirm of a slot whose bank had no room issues from idle once the bank has
  // room and no fire request waits at any bank's head. Change 4: a merge goes to the lowest
  // complete slot whose bank has room; with none, no merge starts and the idle cycle is spent.
  // The copies of the choice each serve one group of registers, which shortens the late nets.
  wire [2:0] confirm;
  wire [2:0] merge;
  wire [2:0] merge_go;
  wire [11:0] confirm_select;
  wire [11:0] merge_select;

  generate
    for (i = 0; i < 3; i = i + 1) begin : g_choice
      tsm_delta_choice u_choice (
        .bank_ready           (bank_ready),
        .request_valid_qn     (request_valid_qn),
        .request_seen_qn      (request_seen_qn),
        .request_kind_qn      (request_kind_qn),
        .idle_reaches_confirm (idle_reaches_confirm),
        .spill                (spill),
        .slot_confirmed       (slot_confirmed),
        .slot_mergeable       (slot_mergeable),
        .slot_bank_select     (slot_bank_select),
        .confirm              (confirm[i]),
        .merge                (merge[i]),
        .merge_go             (merge_go[i]),
        .confirm_select       (confirm_select[4*i+3:4*i]),
        .merge_select         (merge_select[4*i+3:4*i])
      );
    end
  endgenerate

  // Copy 0 serves the command register, copy 1 the operand value and the victim drop, copy 2
  // the rest. The fields of each slot are formed ahead of the choice.
  wire [31:0] slot_rows;
  wire [11:0] slot_banks;
  wire [7:0] slot_numbers = {2'd3, 2'd2, 2'd1, 2'd0};

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_fields
      wire [10:0] counter = slot_counter[11*i+10:11*i];
      assign slot_rows[8*i+7:8*i] = counter[10:3];
      assign slot_banks[3*i+2:3*i] = counter[2:0] ^ counter[5:3] ^ counter[8:6];
    end
  endgenerate

  wire confirm_running = confirm[2] & running;
  wire [1:0] confirmed_slot;
  wire [2:0] confirmed_bank;
  wire [7:0] confirmed_bank_select;
  wire [7:0] confirmed_row;
  tsm_delta_pick #(.WIDTH(2)) u_confirmed_slot (confirm_select[11:8], slot_numbers, confirmed_slot);
  tsm_delta_pick #(.WIDTH(3)) u_confirmed_bank (confirm_select[11:8], slot_banks, confirmed_bank);
  tsm_delta_pick #(.WIDTH(8)) u_confirmed_bank_select (confirm_select[11:8], slot_bank_select, confirmed_bank_select);
  tsm_delta_pick #(.WIDTH(8)) u_confirmed_row (confirm_select[3:0], slot_rows, confirmed_row);

  wire merge_running = merge[2] & running;
  wire [1:0] merge_slot;
  wire [10:0] merge_counter;
  wire [2:0] merge_bank;
  wire [7:0] merge_bank_select;
  wire [7:0] merge_row;
  tsm_delta_pick #(.WIDTH(2)) u_merge_slot (merge_select[11:8], slot_numbers, merge_slot);
  tsm_delta_pick #(.WIDTH(11)) u_merge_counter (merge_select[11:8], slot_counter, merge_counter);
  tsm_delta_pick #(.WIDTH(3)) u_merge_bank (merge_select[11:8], slot_banks, merge_bank);
  tsm_delta_pick #(.WIDTH(8)) u_merge_bank_select (merge_select[11:8], slot_bank_select, merge_bank_select);
  tsm_delta_pick #(.WIDTH(8)) u_merge_row (merge_select[3:0], slot_rows, merge_row);

  // Change 2: an opening command that its bank refuses is withdrawn
  wire opening = (return_state == STATE_POST_START) | (return_state == STATE_MERGE_START)
                 | (return_state == STATE_SPILL_START) | (return_state == STATE_CONFIRM_DONE);
  wire withdraw = running & (state == STATE_COMMAND) & (state_d == STATE_COMMAND) & opening;

  // Change 3: a CONFIRM_ACK marks its slot
  wire mark = (state == STATE_RX) & (~rx_type_qn == BEAT_CONFIRM_ACK) & (|confirm_ack_match);
  wire [3:0] mark_slot;
  assign mark_slot[0] = mark & confirm_ack_match[0];
  assign mark_slot[1] = mark & ~confirm_ack_match[0] & confirm_ack_match[1];
  assign mark_slot[2] = mark & ~confirm_ack_match[0] & ~confirm_ack_match[1] & confirm_ack_match[2];
  assign mark_slot[3] = mark & ~confirm_ack_match[0] & ~confirm_ack_match[1] & ~confirm_ack_match[2]
                        & confirm_ack_match[3];

  // Next state
  assign state_d_new = confirm_running ? STATE_COMMAND
                     : merge_running ? (merge_go[2] ? STATE_COMMAND : STATE_IDLE)
                     : withdraw ? STATE_IDLE : state_d;
  assign return_state_d_new = confirm_running ? STATE_CONFIRM_DONE
                            : (merge_running & ~merge_go[2]) ? return_state : return_state_d;
  assign command_bank_d_new = confirm_running ? confirmed_bank
                            : merge_running ? merge_bank : command_bank_d;
  assign op_slot_d_new = confirm_running ? confirmed_slot
                       : merge_running ? merge_slot : op_slot_d;
  assign op_counter_d_new = confirm_running ? ~op_counter_qn
                          : merge_running ? merge_counter : op_counter_d;
  assign op_value_d_new = confirm[1] ? ~op_value_qn : op_value_d;
  assign command_q_d_new[75:68] = confirm[0] ? confirmed_row
                                : merge[0] ? merge_row : command_q_d[75:68];
  assign command_q_d_new[67:2] = confirm[0] ? 66'd0 : command_q_d[67:2];
  assign command_q_d_new[1] = confirm[0] | command_q_d[1];

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_bank
      assign command_valid_d_new[i] = confirm_running ? confirmed_bank_select[i]
                                    : merge_running ? (merge_go[2] & merge_bank_select[i])
                                    : (~withdraw & command_valid_d[i]);
    end
    for (i = 0; i < 4; i = i + 1) begin : g_mark
      assign slot_state_d_new[3*i+2:3*i] = mark_slot[i] ? SLOT_REFILL_CONFIRMED : slot_state_d[3*i+2:3*i];
    end
  endgenerate

  assign drop_valid_d_new = ~confirm[1] & drop_valid_d;
  assign drop_counter_d_new = confirm[1] ? ~op_counter_qn : drop_counter_d;

endmodule

// A bank's command_ready from its own registers, in two parts: the room with
// and without a request at the port, near the bank, then the choice by
// request_valid, which arrives last. Each part is mapped as a module of its
// own, so that the mapping keeps the late input at the end.
module tsm_bank_room_delta (
  input wire clearing_qn,
  input wire in_flight_qn,
  input wire [3:0] row_count_qn,
  input wire s3_push_qn,
  input wire s0_valid_qn,
  input wire s1_valid_qn,
  input wire s2_valid_qn,
  output wire room_idle,
  output wire room_requesting
);

  wire [3:0] fire_used = ~row_count_qn + {3'd0, ~s3_push_qn};
  wire [3:0] ops_in_flight = {3'd0, ~s0_valid_qn} + {3'd0, ~s1_valid_qn} + {3'd0, ~s2_valid_qn};
  wire [3:0] free_idle = 4'd8 - fire_used;
  wire [3:0] free_requesting = 4'd8 - (fire_used + 4'd1);
  assign room_idle = clearing_qn & in_flight_qn & (free_idle >= ops_in_flight + 4'd1);
  assign room_requesting = clearing_qn & in_flight_qn & (free_requesting >= ops_in_flight + 4'd1);

endmodule

module tsm_bank_ready_delta (
  input wire room_idle,
  input wire room_requesting,
  input wire request_valid_qn,
  output wire ready
);

  assign ready = request_valid_qn ? room_idle : room_requesting;

endmodule

// The choices that the banks' command_ready and fire requests decide, from
// terms of the list manager's own registers formed ahead of them
module tsm_delta_choice (
  input wire [7:0] bank_ready,
  input wire [7:0] request_valid_qn,
  input wire [7:0] request_seen_qn,
  input wire [7:0] request_kind_qn,
  input wire idle_reaches_confirm,
  input wire spill,
  input wire [3:0] slot_confirmed,
  input wire [3:0] slot_mergeable,
  input wire [31:0] slot_bank_select,
  output wire confirm,
  output wire merge,
  output wire merge_go,
  output wire [3:0] confirm_select,
  output wire [3:0] merge_select
);

  // The lowest slot set, or slot 3 with none, as the release's slot choice
  function automatic [3:0] lowest_or_last(input [3:0] bits);
    lowest_or_last = {~bits[0] & ~bits[1] & ~bits[2], ~bits[0] & ~bits[1] & bits[2],
                      ~bits[0] & bits[1], bits[0]};
  endfunction

  wire fire_any = |(~request_valid_qn & request_seen_qn & request_kind_qn);
  wire [3:0] slot_bank_ready;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_slot
      assign slot_bank_ready[i] = |(slot_bank_select[8*i+7:8*i] & bank_ready);
    end
  endgenerate

  wire [3:0] confirm_ready = slot_confirmed & slot_bank_ready;
  assign confirm = idle_reaches_confirm & (|confirm_ready) & ~fire_any;
  assign confirm_select = lowest_or_last(confirm_ready);

  wire [3:0] merge_ready = slot_mergeable & slot_bank_ready;
  assign merge = idle_reaches_confirm & ~confirm & ~spill & (|slot_mergeable);
  assign merge_go = |merge_ready;
  wire [3:0] merge_pick = merge_go ? merge_ready : slot_mergeable;
  assign merge_select = lowest_or_last(merge_pick);

endmodule

// One of four fields by a one-hot select
module tsm_delta_pick #(
  parameter WIDTH = 1
) (
  input wire [3:0] select,
  input wire [4*WIDTH-1:0] fields,
  output wire [WIDTH-1:0] picked
);

  assign picked = ({WIDTH{select[0]}} & fields[WIDTH-1:0])
                | ({WIDTH{select[1]}} & fields[2*WIDTH-1:WIDTH])
                | ({WIDTH{select[2]}} & fields[3*WIDTH-1:2*WIDTH])
                | ({WIDTH{select[3]}} & fields[4*WIDTH-1:3*WIDTH]);

endmodule
