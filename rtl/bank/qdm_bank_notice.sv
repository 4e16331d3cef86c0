module qdm_bank_notice
  import qdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic set,
  input  logic [INDEX_WIDTH-1:0] set_index,
  input  logic take,
  input  logic [INDEX_WIDTH-1:0] take_index,
  input  logic walk_end,
  output logic walk_rewalk,
  output logic notice_any,
  output logic [INDEX_WIDTH-1:0] notice_first
);

  localparam int QUEUES = 512;
  localparam int GROUP = 16;
  localparam int GROUPS = QUEUES / GROUP;

  // one flag per queue that waits for a walk; set and take never fall on the same edge,
  // so a single decoder serves both
  logic [QUEUES-1:0] flag;
  logic [INDEX_WIDTH-1:0] index;
  logic [7:0] high;
  logic [7:0] middle;
  logic [7:0] low;

  assign index = set ? set_index : take_index;
  assign high = (set || take) ? 8'(1) << index[8:6] : 8'd0;
  assign middle = 8'(1) << index[5:3];
  assign low = 8'(1) << index[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag <= '0;
    end else begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        if (high[queue / 64] && middle[(queue / 8) % 8] && low[queue % 8]) begin
          flag[queue] <= set;
        end
      end
    end
  end

  // queue under walk, and whether an error was found in it again
  logic walk_open;
  logic [INDEX_WIDTH-1:0] walk_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_open <= 1'b0;
      walk_rewalk <= 1'b0;
    end else if (take) begin
      walk_open <= 1'b1;
      walk_rewalk <= 1'b0;
    end else if (walk_end) begin
      walk_open <= 1'b0;
      walk_rewalk <= 1'b0;
    end else if (set && walk_open && set_index == walk_index) begin
      walk_rewalk <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      walk_index <= take_index;
    end
  end

  // lowest flagged queue, the group on one edge and the member on the next; a notice is taken
  // only after a grant that follows notice_any by several cycles, so the lag is never seen
  logic [GROUPS-1:0] group_any;
  logic [4:0] group_first;
  logic [4:0] group_chosen;
  logic [GROUP-1:0] group_flags;
  logic [3:0] member_first;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = flag[group*GROUP +: GROUP] != '0;
    end
    group_first = '0;
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (group_any[group]) begin
        group_first = 5'(group);
      end
    end
    group_flags = flag[group_chosen*GROUP +: GROUP];
    member_first = '0;
    for (int member = GROUP - 1; member >= 0; member--) begin
      if (group_flags[member]) begin
        member_first = 4'(member);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_any <= 1'b0;
    end else begin
      notice_any <= group_any != '0;
    end
  end

  always_ff @(posedge clk) begin
    group_chosen <= group_first;
    notice_first <= {group_chosen, member_first};
  end

endmodule
