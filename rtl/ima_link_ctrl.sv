module ima_link_ctrl
  import ima_pkg::*;
#(
  parameter int NUM_GROUPS = 4
) (
  input logic                        clk,
  input logic                        rst_n,
  input logic [NUM_LINKS-1:0]        cfg_link_en,
  input logic [NUM_LINKS-1:0][2:0]   cfg_link_group,
  input logic [MAX_GROUPS-1:0]       cfg_group_en,
  input logic [MAX_GROUPS-1:0][7:0]  cfg_ima_id,
  // verilator lint_off UNUSEDSIGNAL
  input logic [MAX_GROUPS-1:0][2:0]  cfg_min_links,
  // verilator lint_on UNUSEDSIGNAL
  input logic [NUM_LINKS-1:0]        lk_delin,
  input logic [NUM_LINKS-1:0]        lk_ima_sync,
  input logic [NUM_LINKS-1:0]        lk_alarm,
  input logic [NUM_LINKS-1:0]        lk_lods,
  input logic [NUM_LINKS-1:0]        lk_watchdog_skip,
  input logic                        icp_valid,
  input logic [2:0]                  icp_link,
  input logic [7:0]                  icp_ima_id,
  input logic [3:0]                  icp_group_state,
  // verilator lint_off UNUSEDSIGNAL
  input logic [7:0]                  icp_scci,
  input logic [NUM_LINKS-1:0][7:0]   icp_link_info,
  // verilator lint_on UNUSEDSIGNAL
  output logic [NUM_LINKS-1:0][2:0]  ne_tx_state,
  output logic [NUM_LINKS-1:0][2:0]  ne_rx_state,
  output logic [NUM_LINKS-1:0][1:0]  ne_rx_defect,
  output logic [MAX_GROUPS-1:0][3:0] ne_group_state,
  output logic [MAX_GROUPS-1:0][7:0] grp_scci,
  output logic [MAX_GROUPS-1:0]      grp_operational,
  output logic [NUM_LINKS-1:0]       lk_tx_active,
  output logic [NUM_LINKS-1:0]       lk_rx_ok
);

  localparam logic [1:0] DEFECT_NONE = 2'd0;
  localparam logic [1:0] DEFECT_PHYSICAL = 2'd1;
  localparam logic [1:0] DEFECT_LIF = 2'd2;
  localparam logic [1:0] DEFECT_LODS = 2'd3;

  localparam logic [MAX_GROUPS-1:0] GROUP_BUILT = MAX_GROUPS'((1 << NUM_GROUPS) - 1);

  logic [MAX_GROUPS-1:0]      group_usable;
  logic [NUM_LINKS-1:0]       member;
  logic [NUM_LINKS-1:0][3:0]  member_slot;
  logic [NUM_LINKS-1:0][3:0]  member_slot_q;
  logic [NUM_LINKS-1:0][3:0]  member_slot_previous;

  logic [NUM_LINKS-1:0][2:0]  far_tx_state;
  logic [NUM_LINKS-1:0][2:0]  far_rx_state;
  logic                       icp_accept;
  logic [2:0]                 icp_group;

  logic [NUM_LINKS-1:0][1:0]  watchdog_hold;
  logic [NUM_LINKS-1:0][1:0]  defect;
  logic [NUM_LINKS-1:0]       candidate;
  logic [NUM_LINKS-1:0]       both_active;
  logic [MAX_GROUPS-1:0]      group_started;
  logic [MAX_GROUPS-1:0]      enough_candidates;

  logic [NUM_LINKS-1:0][2:0]  tx_next;
  logic [NUM_LINKS-1:0][2:0]  rx_next;
  logic [NUM_LINKS-1:0][1:0]  defect_next;
  logic [NUM_LINKS-1:0]       link_changed;
  logic [NUM_LINKS-1:0]       link_changed_q;

  // membership
  assign group_usable = cfg_group_en & GROUP_BUILT;

  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      member[l] = cfg_link_en[l] & group_usable[cfg_link_group[l]];
      member_slot[l] = member[l] ? {1'b1, cfg_link_group[l]} : 4'd0;
    end
  end

  // far-end view from received icp cells
  // the view is taken from the lowest member link free of defects, because the icp cells of a link
  // with a longer delay are older and would set the view back by up to a frame
  logic [NUM_LINKS-1:0] clean;
  logic                 group_clean;
  logic                 icp_reference;

  assign icp_group = cfg_link_group[icp_link];

  always_comb begin
    group_clean = 1'b0;
    icp_reference = 1'b0;
    for (int l = NUM_LINKS - 1; l >= 0; l--) begin
      clean[l] = member[l] & (defect[l] == DEFECT_NONE);
      if (clean[l] && cfg_link_group[l] == icp_group) begin
        group_clean = 1'b1;
        icp_reference = icp_link == 3'(l);
      end
    end
  end

  assign icp_accept = icp_valid & member[icp_link] & (icp_ima_id == cfg_ima_id[icp_group]) &
                      (!group_clean | icp_reference);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      far_tx_state <= '0;
      far_rx_state <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (!member[l]) begin
          far_tx_state[l] <= LS_NOT_IN_GROUP;
          far_rx_state[l] <= LS_NOT_IN_GROUP;
        end else if (icp_accept && cfg_link_group[l] == icp_group) begin
          far_tx_state[l] <= icp_link_info[l][7:5];
          far_rx_state[l] <= icp_link_info[l][4:2];
        end
      end
    end
  end

  // watchdog skips hold the link down until two icp cells have arrived on it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watchdog_hold <= '0;
    end else begin
      for (int l = 0; l < NUM_LINKS; l++) begin
        if (!member[l]) begin
          watchdog_hold[l] <= 2'd0;
        end else if (lk_watchdog_skip[l]) begin
          watchdog_hold[l] <= 2'd2;
        end else if (icp_valid && icp_link == 3'(l) && watchdog_hold[l] != 2'd0) begin
          watchdog_hold[l] <= watchdog_hold[l] - 2'd1;
        end
      end
    end
  end

  // receive defects
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (lk_alarm[l] || !lk_delin[l]) begin
        defect[l] = DEFECT_PHYSICAL;
      end else if (!lk_ima_sync[l]) begin
        defect[l] = DEFECT_LIF;
      end else if (lk_lods[l] || watchdog_hold[l] != 2'd0) begin
        defect[l] = DEFECT_LODS;
      end else begin
        defect[l] = DEFECT_NONE;
      end
    end
  end

  // link candidates and active links
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      candidate[l] = member[l] & group_started[cfg_link_group[l]] &
                     (far_rx_state[l] == LS_USABLE || far_rx_state[l] == LS_ACTIVE);
      both_active[l] = member[l] & (ne_tx_state[l] == LS_ACTIVE) & (ne_rx_state[l] == LS_ACTIVE);
    end
  end

  // link states
  always_comb begin
    for (int l = 0; l < NUM_LINKS; l++) begin
      if (!member[l]) begin
        rx_next[l] = LS_NOT_IN_GROUP;
        defect_next[l] = DEFECT_NONE;
      end else if (defect[l] != DEFECT_NONE) begin
        rx_next[l] = LS_UNUSABLE;
        defect_next[l] = defect[l];
      end else if (far_tx_state[l] == LS_ACTIVE) begin
        rx_next[l] = LS_ACTIVE;
        defect_next[l] = DEFECT_NONE;
      end else begin
        rx_next[l] = LS_USABLE;
        defect_next[l] = DEFECT_NONE;
      end

      if (!member[l]) begin
        tx_next[l] = LS_NOT_IN_GROUP;
      end else if (!candidate[l]) begin
        tx_next[l] = LS_UNUSABLE;
      end else if (enough_candidates[cfg_link_group[l]]) begin
        tx_next[l] = LS_ACTIVE;
      end else begin
        tx_next[l] = LS_USABLE;
      end

      link_changed[l] = (tx_next[l] != ne_tx_state[l]) | (rx_next[l] != ne_rx_state[l]) |
                        (defect_next[l] != ne_rx_defect[l]) | (member_slot[l] != member_slot_q[l]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ne_tx_state <= '0;
      ne_rx_state <= '0;
      ne_rx_defect <= '0;
      lk_tx_active <= '0;
      lk_rx_ok <= '0;
      member_slot_q <= '0;
      member_slot_previous <= '0;
      link_changed_q <= '0;
    end else begin
      ne_tx_state <= tx_next;
      ne_rx_state <= rx_next;
      ne_rx_defect <= defect_next;
      member_slot_q <= member_slot;
      member_slot_previous <= member_slot_q;
      link_changed_q <= link_changed;
      for (int l = 0; l < NUM_LINKS; l++) begin
        lk_tx_active[l] <= (tx_next[l] == LS_ACTIVE);
        lk_rx_ok[l] <= (rx_next[l] == LS_USABLE) | (rx_next[l] == LS_ACTIVE);
      end
    end
  end

  // group states
  for (genvar g = 0; g < MAX_GROUPS; g++) begin : group
    if (g < NUM_GROUPS) begin : built
      logic [3:0] far_group_state;
      logic [3:0] group_next;
      logic       group_changed;
      logic       enough_active;
      logic [3:0] candidate_count;
      logic [3:0] active_count;
      logic [2:0] needed;
      logic       far_started;
      logic       far_acknowledged;
      logic       group_changed_q;
      logic       links_changed;

      always_comb begin
        candidate_count = '0;
        active_count = '0;
        for (int l = 0; l < NUM_LINKS; l++) begin
          if (cfg_link_group[l] == 3'(g)) begin
            candidate_count = candidate_count + 4'(candidate[l]);
            active_count = active_count + 4'(both_active[l]);
          end
        end
      end

      assign needed = (cfg_min_links[g] == 3'd0) ? 3'd1 : cfg_min_links[g];
      assign enough_candidates[g] = (candidate_count >= {1'b0, needed});
      assign enough_active = (active_count >= {1'b0, needed});
      assign group_started[g] = (ne_group_state[g] == GS_INSUFFICIENT_LINKS) | (ne_group_state[g] == GS_OPERATIONAL);
      assign far_started = (far_group_state != GS_NOT_CONFIGURED) & (far_group_state != GS_CONFIG_ABORTED);
      assign far_acknowledged = far_started & (far_group_state != GS_START_UP);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          far_group_state <= GS_NOT_CONFIGURED;
        end else if (!group_usable[g]) begin
          far_group_state <= GS_NOT_CONFIGURED;
        end else if (icp_accept && icp_group == 3'(g)) begin
          far_group_state <= icp_group_state;
        end
      end

      always_comb begin
        group_next = ne_group_state[g];
        if (!group_usable[g]) begin
          group_next = GS_NOT_CONFIGURED;
        end else begin
          case (ne_group_state[g])
            GS_NOT_CONFIGURED: begin
              group_next = GS_START_UP;
            end
            GS_START_UP: begin
              if (far_started) begin
                group_next = GS_START_UP_ACK;
              end
            end
            GS_START_UP_ACK: begin
              if (far_acknowledged) begin
                group_next = GS_INSUFFICIENT_LINKS;
              end
            end
            GS_INSUFFICIENT_LINKS: begin
              if (enough_active) begin
                group_next = GS_OPERATIONAL;
              end
            end
            GS_OPERATIONAL: begin
              if (!enough_active) begin
                group_next = GS_INSUFFICIENT_LINKS;
              end
            end
            default: begin
              group_next = GS_START_UP;
            end
          endcase
        end
      end

      assign group_changed = (group_next != ne_group_state[g]);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          ne_group_state[g] <= GS_NOT_CONFIGURED;
          grp_operational[g] <= 1'b0;
        end else begin
          ne_group_state[g] <= group_next;
          grp_operational[g] <= (group_next == GS_OPERATIONAL);
        end
      end

      // scci lags the states by one cycle, so an icp cell never carries a new scci with old states
      always_comb begin
        links_changed = 1'b0;
        for (int l = 0; l < NUM_LINKS; l++) begin
          if (member_slot_q[l] == {1'b1, 3'(g)} || member_slot_previous[l] == {1'b1, 3'(g)}) begin
            links_changed = links_changed | link_changed_q[l];
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          group_changed_q <= 1'b0;
          grp_scci[g] <= '0;
        end else begin
          group_changed_q <= group_changed;
          if (group_changed_q || links_changed) begin
            grp_scci[g] <= grp_scci[g] + 8'd1;
          end
        end
      end
    end else begin : tied
      assign enough_candidates[g] = 1'b0;
      assign group_started[g] = 1'b0;
      assign ne_group_state[g] = GS_NOT_CONFIGURED;
      assign grp_operational[g] = 1'b0;
      assign grp_scci[g] = '0;
    end
  end

endmodule
