module ima_align
  import ima_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [NUM_LINKS-1:0]       link_mask,
  input  logic [NUM_LINKS-1:0]       lk_pos_valid,
  input  logic [NUM_LINKS-1:0][14:0] lk_pos,
  input  logic [NUM_LINKS-1:0]       lk_rx_ok,
  input  logic [7:0]                 cfg_max_delay,
  output logic [NUM_LINKS-1:0][7:0]  delay,
  output logic [NUM_LINKS-1:0]       lods
);

  // links are visited one per cycle, first to find the slowest, then to measure
  logic [3:0]  step;
  logic        measure;
  logic [2:0]  link;
  logic [14:0] slowest;
  logic        slowest_valid;
  logic [14:0] reference;
  logic        reference_valid;

  assign measure = step[3];
  assign link = step[2:0];

  logic [14:0] difference;
  logic        member;
  logic        measured;
  logic [7:0]  cells;

  assign difference = lk_pos[link] - (measure ? reference : slowest);
  assign member = link_mask[link] & lk_pos_valid[link];
  assign measured = member & reference_valid & !difference[14];
  assign cells = difference[13:8] != '0 ? 8'hff : difference[7:0];

  logic        slower;
  logic [14:0] slowest_next;
  logic        slowest_valid_next;

  assign slower = member && lk_rx_ok[link] && (!slowest_valid || difference[14]);
  assign slowest_next = slower ? lk_pos[link] : slowest;
  assign slowest_valid_next = slowest_valid || slower;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      slowest <= '0;
      slowest_valid <= 1'b0;
      reference <= '0;
      reference_valid <= 1'b0;
      delay <= '0;
      lods <= '0;
    end else begin
      step <= step + 4'd1;
      if (!measure) begin
        if (link == 3'd7) begin
          reference <= slowest_next;
          reference_valid <= slowest_valid_next;
          slowest_valid <= 1'b0;
        end else begin
          slowest <= slowest_next;
          slowest_valid <= slowest_valid_next;
        end
      end else begin
        delay[link] <= measured ? cells : 8'd0;
        lods[link] <= measured && cells > cfg_max_delay;
      end
    end
  end

endmodule
