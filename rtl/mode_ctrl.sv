module mode_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // mode requests
  input  logic [1:0]  mode_sel,
  input  logic        override_enable,
  input  logic [1:0]  override_mode,
  input  logic        monitor_enable,
  input  logic [1:0]  monitor_mode,
  input  logic [31:0] release_vector,

  // core status
  input  logic [2:0]  core_idle,
  input  logic [2:0]  core_halted,
  input  logic [2:0]  core_sq_error,

  // voter status
  input  logic        disagree,
  input  logic [2:0]  disagree_mask,
  input  logic        rollback,
  input  logic        voter_empty,
  input  logic        scrub_busy,
  input  logic        shadow_error,

  // memory port status
  input  logic        req_disagree,
  input  logic [2:0]  req_disagree_mask,
  input  logic        req_rollback,
  input  logic        store_uncorrectable,
  input  logic        mem_idle,

  // group hit
  input  logic [2:0]  ihit,
  input  logic [2:0]  dhit,
  output logic [2:0]  group_ihit,
  output logic [2:0]  group_dhit,

  // mode and membership
  output logic [1:0]  mode,
  output logic [2:0]  active,
  output logic [2:0]  lockstep,
  output logic [2:0][1:0] hart_id_read,

  // core controls
  output logic [2:0]  hold_fetch,
  output logic [2:0]  flush,
  output logic [2:0]  sq_clear,
  output logic [2:0]  sweep_start,
  output logic [2:0]  sweep_trusted,
  output logic [2:0]  load_state,
  output logic [2:0]  restart,
  output logic [31:0] restart_pc,

  // voter controls
  output logic        scrub_start,
  output logic        reject_clear,

  // events and status
  output logic        mode_changed,
  output logic        change_pending,
  output logic        group_stopped,
  output logic        disagree_event,
  output logic [2:0]  disagree_cores,
  output logic [1:0]  mode_sel_sampled
);

  import kunming_pkg::*;

  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    SETTLE,
    FINISH,
    LOAD
  } state_t;

  function automatic logic [1:0] clamp_mode(input logic [1:0] value);
    return (value == 2'd3) ? MODE_TRIPLE : value;
  endfunction

  function automatic logic [2:0] members_of(input logic [1:0] value);
    case (value)
      MODE_DUAL: return 3'b011;
      MODE_TRIPLE: return 3'b111;
      default: return 3'b000;
    endcase
  endfunction

  function automatic logic [2:0][1:0] hart_ids_of(input logic [2:0] members);
    logic [2:0][1:0] ids;
    for (int core = 0; core < 3; core++) begin
      ids[core] = members[core] ? 2'd0 : 2'(core);
    end
    return ids;
  endfunction

  state_t     state;
  logic       boot;
  logic       quiet;
  logic [1:0] settle_count;
  logic       recovering;
  logic       rolling_back;
  logic [2:0] recover_cores;
  logic [2:0] cleared_cores;
  logic [2:0] load_cores;
  logic [2:0] restart_cores;

  logic [1:0] fixed_mode;
  logic [1:0] target_mode;
  logic       change_wanted;
  logic [1:0] apply_mode;
  logic [2:0] apply_members;
  logic [2:0] leavers;

  logic       accepting;
  logic       triple;
  logic [2:0] voter_cores;
  logic [2:0] memory_cores;
  logic       voter_event;
  logic       memory_event;
  logic [2:0] queue_fail;
  logic       fresh_disagreement;
  logic       rollback_in;
  logic [2:0] exclude_in;
  logic [2:0] remaining;
  logic       too_few;
  logic       rollback_total;
  logic [2:0] exclusion_applied;
  logic [2:0] flush_set;
  logic [2:0] new_cores;
  logic [2:0] new_clears;
  logic       recovery_event;
  logic       stop_now;
  logic       stopping;
  logic       drain_done;
  logic       finish_done;
  logic       halted_unused;

  mode_ctrl_group_hit u_group_hit (
    .lockstep   (lockstep),
    .active     (active),
    .ihit       (ihit),
    .dhit       (dhit),
    .group_ihit (group_ihit),
    .group_dhit (group_dhit)
  );

  // target mode
  assign fixed_mode = clamp_mode(mode_sel_sampled);
  assign target_mode = override_enable ? clamp_mode(override_mode) : (mode_sel_sampled == 2'd3 && monitor_enable) ? clamp_mode(monitor_mode) : fixed_mode;
  assign change_wanted = target_mode != mode;

  // a recovery cancels a pending change, which is retried from RUN
  assign apply_mode = recovering ? mode : target_mode;
  assign apply_members = members_of(apply_mode);
  assign leavers = lockstep & ~apply_members;

  // disagreements and queue pointer errors
  assign accepting = !boot && !group_stopped && (state == RUN || state == DRAIN);
  assign triple = mode == MODE_TRIPLE;
  assign voter_cores = disagree_mask & lockstep;
  assign memory_cores = req_disagree_mask & lockstep;
  assign voter_event = accepting && disagree && (voter_cores != 3'b000);
  assign memory_event = accepting && req_disagree && (memory_cores != 3'b000);
  assign queue_fail = accepting ? (core_sq_error & lockstep & active & ~cleared_cores) : 3'b000;

  // A disagreement that stays visible after its recovery began is counted only once. A pointer
  // error is counted whenever it is taken, since cleared_cores already lets it in once a recovery.
  assign fresh_disagreement = (voter_event || memory_event) && (((voter_cores | memory_cores) & ~recover_cores) != 3'b000);

  assign rollback_in = (voter_event && rollback) || (memory_event && req_rollback) || (!triple && (queue_fail != 3'b000));
  assign exclude_in = ((voter_event && !rollback) ? voter_cores : 3'b000) | ((memory_event && !req_rollback) ? memory_cores : 3'b000) | (triple ? queue_fail : 3'b000);
  assign remaining = lockstep & active & ~exclude_in;
  assign too_few = (exclude_in != 3'b000) && ((remaining & (remaining - 3'd1)) == 3'b000);
  assign rollback_total = rolling_back || rollback_in || too_few;

  // Once the recovery is a rollback, exclusions no longer clear a queue because its voted stores must still leave.
  assign exclusion_applied = rollback_total ? 3'b000 : exclude_in;
  assign flush_set = (rollback_total ? lockstep : 3'b000) | exclusion_applied | queue_fail;
  assign new_cores = flush_set & ~recover_cores;
  assign new_clears = (exclusion_applied | queue_fail) & ~cleared_cores;
  assign recovery_event = (new_cores | new_clears) != 3'b000;

  assign stop_now = !boot && !group_stopped && (store_uncorrectable || shadow_error) && (lockstep != 3'b000);
  assign stopping = group_stopped || stop_now;

  // A halted core with an empty queue already reports idle, so the checkpoint needs only core_idle.
  assign halted_unused = ^core_halted;

  // checkpoint conditions
  assign drain_done = (core_idle == 3'b111) && voter_empty && mem_idle && !recovery_event;
  assign finish_done = (core_idle == 3'b111) && !scrub_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN;
      boot <= 1'b1;
      quiet <= 1'b0;
      settle_count <= 2'd0;
      recovering <= 1'b0;
      rolling_back <= 1'b0;
      recover_cores <= 3'b000;
      cleared_cores <= 3'b000;
      load_cores <= 3'b000;
      restart_cores <= 3'b000;
      mode <= MODE_INDEPENDENT;
      active <= 3'b111;
      lockstep <= 3'b000;
      hart_id_read <= hart_ids_of(3'b000);
      hold_fetch <= 3'b000;
      flush <= 3'b000;
      sq_clear <= 3'b000;
      sweep_start <= 3'b000;
      sweep_trusted <= 3'b000;
      load_state <= 3'b000;
      restart <= 3'b000;
      restart_pc <= 32'd0;
      scrub_start <= 1'b0;
      reject_clear <= 1'b0;
      mode_changed <= 1'b0;
      change_pending <= 1'b0;
      group_stopped <= 1'b0;
      disagree_event <= 1'b0;
      disagree_cores <= 3'b000;
      mode_sel_sampled <= 2'd0;
    end else begin
      flush <= 3'b000;
      sq_clear <= 3'b000;
      sweep_start <= 3'b000;
      load_state <= 3'b000;
      restart <= 3'b000;
      scrub_start <= 1'b0;
      reject_clear <= 1'b0;
      mode_changed <= 1'b0;
      disagree_event <= 1'b0;
      disagree_cores <= 3'b000;
      change_pending <= change_wanted && !boot;

      // mode at reset
      if (boot) begin
        boot <= 1'b0;
        mode_sel_sampled <= mode_sel;
        mode <= clamp_mode(mode_sel);
        lockstep <= members_of(clamp_mode(mode_sel));
        hart_id_read <= hart_ids_of(members_of(clamp_mode(mode_sel)));
      end

      // recovery bookkeeping
      if (recovery_event && !stop_now) begin
        recovering <= 1'b1;
        rolling_back <= rollback_total;
        recover_cores <= recover_cores | flush_set;
        cleared_cores <= cleared_cores | new_clears;
        flush <= new_cores | new_clears;
        sq_clear <= new_clears;
        active <= active & ~exclusion_applied;
        disagree_event <= fresh_disagreement || (queue_fail != 3'b000);
        disagree_cores <= (fresh_disagreement ? (voter_cores | memory_cores) : 3'b000) | queue_fail;
      end

      if (stop_now) begin
        group_stopped <= 1'b1;
      end

      case (state)
        RUN: begin
          quiet <= 1'b0;
          if (stop_now) begin
            hold_fetch <= lockstep;
          end else if (recovery_event || (change_wanted && !group_stopped && !boot)) begin
            state <= DRAIN;
            hold_fetch <= 3'b111;
          end
        end

        DRAIN: begin
          quiet <= drain_done;
          if (stop_now) begin
            state <= RUN;
            hold_fetch <= lockstep;
            recovering <= 1'b0;
            rolling_back <= 1'b0;
            recover_cores <= 3'b000;
            cleared_cores <= 3'b000;
          end else if (drain_done && quiet) begin
            state <= SETTLE;
            settle_count <= 2'd0;
            mode <= apply_mode;
            lockstep <= apply_members;
            hart_id_read <= hart_ids_of(apply_members);
            active <= 3'b111;
            mode_changed <= apply_mode != mode;
            change_pending <= target_mode != apply_mode;
            sweep_start <= leavers | recover_cores;
            sweep_trusted <= leavers;
            scrub_start <= apply_members != 3'b000;
            load_cores <= apply_members;
            restart_cores <= leavers & 3'b110;
          end
        end

        // sweep and scrub status lag their start pulses by up to three cycles
        SETTLE: begin
          quiet <= 1'b0;
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd2) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          quiet <= finish_done;
          if (finish_done && quiet) begin
            state <= LOAD;
            load_state <= stopping ? (load_cores & ~lockstep) : load_cores;
            restart <= restart_cores;
            restart_pc <= release_vector;
          end
        end

        LOAD: begin
          quiet <= 1'b0;
          state <= RUN;
          hold_fetch <= stopping ? lockstep : 3'b000;
          reject_clear <= 1'b1;
          recovering <= 1'b0;
          rolling_back <= 1'b0;
          recover_cores <= 3'b000;
          cleared_cores <= 3'b000;
        end

        default: begin
          state <= RUN;
        end
      endcase
    end
  end

endmodule
