module ima_tx_sched
  import ima_pkg::*;
#(
  parameter int NUM_GROUPS = 4
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic                      test_mode,
  input logic                      scan_en,
  input logic [NUM_LINKS-1:0]      cfg_link_en,
  input logic [NUM_LINKS-1:0][2:0] cfg_link_group,
  input logic [MAX_GROUPS-1:0]     cfg_group_en,
  input logic [NUM_LINKS-1:0]      lk_tx_active,
  input logic [MAX_GROUPS-1:0]     grp_operational,
  output logic                     tq_clear,
  input logic [MAX_GROUPS-1:0]     tq_avail,
  output logic                     tq_pop,
  output logic [2:0]               tq_pop_group,
  input logic [5:0]                tq_pop_slot,
  input logic                      nc_req,
  input logic [2:0]                nc_link,
  output logic                     nc_rsp_valid,
  output logic [2:0]               nc_rsp_link,
  output logic [2:0]               nc_rsp_type,
  output logic [5:0]               nc_rsp_slot,
  output logic [14:0]              nc_rsp_pos,
  output logic [2:0]               nc_rsp_lsi,
  output logic [NUM_LINKS-1:0]     nc_rsp_active,
  output logic [MAX_GROUPS-1:0]    ev_tx_user,
  output logic [MAX_GROUPS-1:0]    ev_tx_filler
);

  localparam int DEPTH = 4;
  localparam logic [2:0] LSI_NONE = 3'd7;
  localparam logic [2:0] LSI_START = 3'd4;

  typedef enum logic [1:0] {
    SCHED_IDLE,
    SCHED_DECIDE,
    SCHED_ASSIGN
  } sched_state_t;

  sched_state_t                                 state;
  logic [NUM_LINKS-1:0]                         pending;
  logic [2:0]                                   link;
  logic [2:0]                                   group;
  logic [14:0]                                  assign_pos;
  logic [NUM_LINKS-1:0]                         assign_members;
  logic [NUM_LINKS-1:0]                         assign_users;
  logic [NUM_GROUPS-1:0][14:0]                  next_pos;
  logic [NUM_GROUPS-1:0][1:0][NUM_LINKS-1:0]    announce;
  logic [NUM_LINKS-1:0][DEPTH-1:0][2:0]         queue_type;
  logic [NUM_LINKS-1:0][DEPTH-1:0][5:0]         queue_slot;
  logic [NUM_LINKS-1:0][DEPTH-1:0][14:0]        queue_pos;
  logic [NUM_LINKS-1:0][1:0]                    queue_head;
  logic [NUM_LINKS-1:0][2:0]                    queue_count;
  logic [NUM_LINKS-1:0][2:0]                    stuff_count;

  // requesting link and its group
  logic [2:0]                                   pending_link;
  logic [2:0]                                   link_group;
  logic                                         link_in_group;
  logic [NUM_LINKS-1:0]                         group_members;
  logic [NUM_LINKS-1:0]                         group_active;
  logic                                         lagging;
  logic [14:0]                                  group_pos;
  logic [NUM_LINKS-1:0]                         group_users;
  logic [NUM_LINKS-1:0]                         group_announce;
  logic [2:0]                                   head_type;
  logic [5:0]                                   head_slot;
  logic [14:0]                                  head_pos;

  always_comb begin
    pending_link = '0;
    for (int l = NUM_LINKS - 1; l >= 0; l--) begin
      if (pending[l]) begin
        pending_link = 3'(l);
      end
    end
  end

  always_comb begin
    link_group = cfg_link_group[link];
    link_in_group = cfg_link_en[link] && {1'b0, link_group} < 4'(NUM_GROUPS) && cfg_group_en[link_group];
    group_pos = '0;
    group_users = '0;
    group_announce = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (link_group == 3'(g)) begin
        group_pos = next_pos[g];
        group_users = announce[g][~next_pos[g][7]];
        group_announce = announce[g][queue_pos[link][queue_head[link]][7]];
      end
    end
    lagging = 1'b0;
    for (int l = 0; l < NUM_LINKS; l++) begin
      group_members[l] = cfg_link_en[l] && cfg_link_group[l] == link_group;
      group_active[l] = group_members[l] && lk_tx_active[l];
      if (group_members[l] && 3'(l) != link && queue_count[l] != 3'd0 && queue_count[l] != 3'(DEPTH)) begin
        lagging = 1'b1;
      end
    end
    head_type = queue_type[link][queue_head[link]];
    head_slot = queue_slot[link][queue_head[link]];
    head_pos = queue_pos[link][queue_head[link]];
  end

  // one link of the position being assigned per cycle, in LID order
  logic [2:0]           member;
  logic [NUM_LINKS-1:0] members_left;
  logic                 member_full;
  logic                 member_icp;
  logic                 member_user;
  logic                 member_push;
  logic [1:0]           member_tail;

  always_comb begin
    member = '0;
    for (int l = NUM_LINKS - 1; l >= 0; l--) begin
      if (assign_members[l]) begin
        member = 3'(l);
      end
    end
    members_left = assign_members;
    members_left[member] = 1'b0;
    member_full = queue_count[member] == 3'(DEPTH);
    member_icp = assign_pos[6:0] == {member, 4'd0};
    member_push = state == SCHED_ASSIGN && assign_members != '0 && !member_full;
    member_user = member_push && !member_icp && assign_users[member] && tq_avail[group];
    member_tail = queue_head[member] + queue_count[member][1:0];
  end

  assign tq_pop = member_user;
  assign tq_pop_group = group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tq_clear <= 1'b1;
    end else begin
      tq_clear <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SCHED_IDLE;
      pending <= '0;
      link <= '0;
      group <= '0;
      assign_pos <= '0;
      assign_members <= '0;
      assign_users <= '0;
      next_pos <= '0;
      announce <= '0;
      queue_head <= '0;
      queue_count <= '0;
      stuff_count <= {NUM_LINKS{LSI_NONE}};
      nc_rsp_valid <= 1'b0;
      nc_rsp_link <= '0;
      nc_rsp_type <= '0;
      nc_rsp_slot <= '0;
      nc_rsp_pos <= '0;
      nc_rsp_lsi <= '0;
      nc_rsp_active <= '0;
      ev_tx_user <= '0;
      ev_tx_filler <= '0;
    end else begin
      nc_rsp_valid <= 1'b0;
      ev_tx_user <= '0;
      ev_tx_filler <= '0;
      if (nc_req) begin
        pending[nc_link] <= 1'b1;
      end

      // groups out of service restart at frame 0 with nobody announced
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (!cfg_group_en[g]) begin
          next_pos[g] <= '0;
          announce[g] <= '0;
        end
      end

      case (state)
        SCHED_IDLE: begin
          if (pending != '0) begin
            link <= pending_link;
            state <= SCHED_DECIDE;
          end
        end

        SCHED_DECIDE: begin
          if (queue_count[link] != 3'd0) begin
            nc_rsp_valid <= 1'b1;
            nc_rsp_link <= link;
            nc_rsp_type <= head_type;
            nc_rsp_slot <= head_slot;
            nc_rsp_pos <= head_pos;
            nc_rsp_lsi <= LSI_NONE;
            nc_rsp_active <= '0;
            if (head_type == CT_ICP) begin
              nc_rsp_lsi <= stuff_count[link];
              nc_rsp_active <= group_announce;
              if (stuff_count[link] == 3'd0) begin
                stuff_count[link] <= LSI_NONE;
              end else if (stuff_count[link] != LSI_NONE) begin
                stuff_count[link] <= stuff_count[link] - 3'd1;
              end
            end
            queue_head[link] <= queue_head[link] + 2'd1;
            queue_count[link] <= queue_count[link] - 3'd1;
            pending[link] <= 1'b0;
            state <= SCHED_IDLE;
          end else if (!link_in_group) begin
            nc_rsp_valid <= 1'b1;
            nc_rsp_link <= link;
            nc_rsp_type <= CT_IDLE;
            nc_rsp_slot <= '0;
            nc_rsp_pos <= '0;
            nc_rsp_lsi <= LSI_NONE;
            nc_rsp_active <= '0;
            pending[link] <= 1'b0;
            state <= SCHED_IDLE;
          end else begin
            // the link has used every assigned position and moves the group on
            group <= link_group;
            assign_pos <= group_pos;
            assign_members <= group_members;
            assign_users <= grp_operational[link_group] ? group_users : '0;
            if (group_pos[6:0] == 7'd0) begin
              for (int g = 0; g < NUM_GROUPS; g++) begin
                if (link_group == 3'(g)) begin
                  announce[g][group_pos[7]] <= group_active;
                end
              end
            end
            // a link a whole cell ahead of a slower one starts a stuff count-down
            if (lagging && stuff_count[link] == LSI_NONE) begin
              stuff_count[link] <= LSI_START;
            end
            state <= SCHED_ASSIGN;
          end
        end

        SCHED_ASSIGN: begin
          if (member_push) begin
            queue_count[member] <= queue_count[member] + 3'd1;
            ev_tx_user[group] <= member_user;
            ev_tx_filler[group] <= !member_icp && !member_user;
          end
          assign_members <= members_left;
          if (members_left == '0) begin
            for (int g = 0; g < NUM_GROUPS; g++) begin
              if (group == 3'(g)) begin
                next_pos[g] <= assign_pos + 15'd1;
              end
            end
            state <= SCHED_DECIDE;
          end
        end

        default: begin
          state <= SCHED_IDLE;
        end
      endcase
    end
  end

  // queue entries, one clock gate per entry
  logic [2:0] entry_type;

  always_comb begin
    if (member_icp) begin
      entry_type = CT_ICP;
    end else if (member_user) begin
      entry_type = CT_USER;
    end else begin
      entry_type = CT_FILLER;
    end
  end

  for (genvar l = 0; l < NUM_LINKS; l++) begin : g_queue
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic        entry_clock;
      logic [2:0]  type_q;
      logic [5:0]  slot_q;
      logic [14:0] pos_q;

      ima_clock_gate u_entry_gate (
        .clk     (clk),
        .en      (member_push && member == 3'(l) && member_tail == 2'(e)),
        .test_en (scan_en),
        .gclk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        type_q <= entry_type;
        slot_q <= tq_pop_slot;
        pos_q <= assign_pos;
      end

      assign queue_type[l][e] = type_q;
      assign queue_slot[l][e] = slot_q;
      assign queue_pos[l][e] = pos_q;
    end
  end

endmodule
