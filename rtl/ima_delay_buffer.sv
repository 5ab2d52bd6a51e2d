module ima_delay_buffer
  import ima_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic            wr_valid,
  input logic [2:0]      wr_link,
  input logic [9:0]      wr_addr,
  input logic [63:0]     wr_data,
  input logic            rd_req_valid,
  input logic [2:0]      rd_req_link,
  input logic [9:0]      rd_req_addr,
  input logic [7:0]      rd_req_tag,
  output logic           rd_rsp_valid,
  output logic [7:0]     rd_rsp_tag,
  output logic [63:0]    rd_rsp_data,
  input logic [MB_W-1:0] mbist_bus,
  output logic [7:0]     mbist_fail
);

  // waiting read
  // a read waits one cycle behind a write to its macro or behind the waiting read before it;
  // a request that meets a waiting read blocked a second time is lost, so reads must not come in three consecutive cycles
  logic       pending_valid;
  logic [2:0] pending_link;
  logic [9:0] pending_addr;
  logic [7:0] pending_tag;

  logic                 read_valid;
  logic [2:0]           read_link;
  logic [9:0]           read_addr;
  logic [7:0]           read_tag;
  logic [NUM_LINKS-1:0] write_busy;
  logic                 read_issue;

  assign read_valid = pending_valid || rd_req_valid;
  assign read_link = pending_valid ? pending_link : rd_req_link;
  assign read_addr = pending_valid ? pending_addr : rd_req_addr;
  assign read_tag = pending_valid ? pending_tag : rd_req_tag;
  assign read_issue = read_valid && !write_busy[read_link];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_link <= '0;
      pending_addr <= '0;
      pending_tag <= '0;
    end else if (pending_valid && !read_issue) begin
      pending_valid <= 1'b1;
    end else if (rd_req_valid && (pending_valid || !read_issue)) begin
      pending_valid <= 1'b1;
      pending_link <= rd_req_link;
      pending_addr <= rd_req_addr;
      pending_tag <= rd_req_tag;
    end else begin
      pending_valid <= 1'b0;
    end
  end

  // read pipeline
  logic       access_valid;
  logic [2:0] access_link;
  logic [7:0] access_tag;
  logic       select_valid;
  logic [7:0] select_tag;
  logic [NUM_LINKS-1:0] select_bank;
  logic [NUM_LINKS-1:0][63:0] bank_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_link <= '0;
      access_tag <= '0;
      select_valid <= 1'b0;
      select_tag <= '0;
      select_bank <= '0;
    end else begin
      access_valid <= read_issue;
      if (read_issue) begin
        access_link <= read_link;
        access_tag <= read_tag;
      end
      select_valid <= access_valid;
      if (access_valid) begin
        select_tag <= access_tag;
        for (int i = 0; i < NUM_LINKS; i++) begin
          select_bank[i] <= access_link == 3'(i);
        end
      end
    end
  end

  // macros with their write and read registers
  for (genvar i = 0; i < NUM_LINKS; i++) begin : u_delay_buffer
    logic        write_valid;
    logic [9:0]  write_addr;
    logic [63:0] write_data;
    logic        read_here;
    logic [63:0] macro_dout;
    logic [63:0] dout;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_valid <= 1'b0;
        write_addr <= '0;
        write_data <= '0;
      end else begin
        write_valid <= wr_valid && wr_link == 3'(i);
        if (wr_valid && wr_link == 3'(i)) begin
          write_addr <= wr_addr;
          write_data <= wr_data;
        end
      end
    end

    assign write_busy[i] = write_valid;
    assign read_here = read_issue && read_link == 3'(i);

    ima_sram_1p_1024x64 u_sram (
      .clk        (clk),
      .men        (write_valid || read_here),
      .wen        (write_valid),
      .ren        (read_here),
      .addr       (write_valid ? write_addr : read_addr),
      .din        (write_data),
      .dout       (macro_dout),
      .mbist_bus  (mbist_bus),
      .mbist_fail (mbist_fail[i])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        dout <= '0;
      end else if (access_valid && access_link == 3'(i)) begin
        dout <= macro_dout;
      end
    end

    assign bank_data[i] = select_bank[i] ? dout : 64'd0;
  end

  // bank select
  logic [63:0] select_data;

  always_comb begin
    select_data = '0;
    for (int i = 0; i < NUM_LINKS; i++) begin
      select_data = select_data | bank_data[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_rsp_valid <= 1'b0;
      rd_rsp_tag <= '0;
      rd_rsp_data <= '0;
    end else begin
      rd_rsp_valid <= select_valid;
      if (select_valid) begin
        rd_rsp_tag <= select_tag;
        rd_rsp_data <= select_data;
      end
    end
  end

endmodule
