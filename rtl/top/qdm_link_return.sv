module qdm_link_return
  import qdm_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic port_reset_n,
  input  logic [LANES-1:0] relay_valid,
  input  logic [LANES-1:0][CELL_WIDTH-1:0] relay_addr,
  input  logic [LANES-1:0][ENTRY_WIDTH-1:0] relay_entry,
  input  logic [LANES-1:0][2:0] relay_bank,
  output logic [LANES-1:0] lrd_req_valid,
  output logic [LANES*CELL_WIDTH-1:0] lrd_req_addr,
  input  logic [LANES-1:0] lrd_rsp_valid,
  input  logic [LANES*CELL_WIDTH-1:0] lrd_rsp_next,
  output logic [BANKS-1:0][LANES-1:0] lrsp_valid,
  output logic [LANES*ENTRY_WIDTH-1:0] lrsp_entry,
  output logic [LANES*CELL_WIDTH-1:0] lrsp_next
);

  localparam int PAIR_WIDTH = 3 + ENTRY_WIDTH;
  localparam int PAIRS = 1 << PAIR_WIDTH;

  // egress registers at the pins
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      lrd_req_valid <= '0;
    end else begin
      lrd_req_valid <= relay_valid & {LANES{reset_n}};
    end
  end

  always_ff @(posedge clk) begin
    lrd_req_addr <= relay_addr;
  end

  // Outstanding reads of each lane, in issue order, kept as two lists through the {bank, entry}
  // pairs. Reads go to lists 0 and 1 in turn, and since responses come in request order they are
  // taken from the lists in the same turn, so a list pops at most every other cycle. Its successor
  // lookup is therefore split by a register into two single-cycle halves. In the cycle of the pop
  // the popped entry picks one of the 16 successors of every bank, and in the next cycle the popped
  // bank picks one of those 8. A pair is outstanding at most once, because its entry waits for the
  // answer before it is used again, so one successor per pair holds every lane's order at any
  // latency. An answer with nothing outstanding (left over from before a reset) is dropped and
  // leaves the turn as it is.
  logic [PAIR_WIDTH-1:0] successor [PAIRS];
  logic [LANES-1:0][1:0][PAIR_WIDTH-1:0] first;
  logic [LANES-1:0][1:0][PAIR_WIDTH-1:0] first_next;
  logic [LANES-1:0][PAIR_WIDTH-1:0] tail;
  logic [LANES-1:0][PAIR_WIDTH-1:0] previous;
  logic [LANES-1:0][1:0] held;
  logic [LANES-1:0][1:0] held_next;
  logic [LANES-1:0][1:0] lookup;
  logic [LANES-1:0] push_list;
  logic [LANES-1:0] pop_list;
  logic [LANES-1:0][PAIR_WIDTH-1:0] pushed;
  logic [LANES-1:0][PAIR_WIDTH-1:0] head;
  logic [LANES-1:0] linked;
  logic [LANES-1:0] pop;
  logic [LANES-1:0] pop_list_next;
  logic [LANES-1:0][PAIR_WIDTH-1:0] head_next;
  logic [LANES-1:0][BANKS-1:0][PAIR_WIDTH-1:0] candidate;
  logic [LANES-1:0][BANKS-1:0] route;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign pushed[lane] = {relay_bank[lane], relay_entry[lane]};
    assign head[lane] = first[lane][pop_list[lane]];
    assign linked[lane] = relay_valid[lane] && held[lane][push_list[lane]];
    assign pop[lane] = lrd_rsp_valid[lane] && held[lane][pop_list[lane]];
    assign pop_list_next[lane] = pop_list[lane] ^ pop[lane];
    assign head_next[lane] = first_next[lane][pop_list_next[lane]];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        push_list[lane] <= 1'b0;
        pop_list[lane] <= 1'b0;
      end else begin
        push_list[lane] <= push_list[lane] ^ relay_valid[lane];
        pop_list[lane] <= pop_list_next[lane];
      end
    end

    // The bank of the next answer is decoded a cycle ahead, so that an answer on lrd_rsp passes a
    // single gate to the response registers at the banks.
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_route
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          route[lane][bank] <= 1'b0;
        end else begin
          route[lane][bank] <= held_next[lane][pop_list_next[lane]]
                               && head_next[lane][PAIR_WIDTH-1 -: 3] == 3'(bank);
        end
      end
    end

    // a read is linked behind tail, the last of its list, and the other list ends in the previous read
    always_ff @(posedge clk) begin
      if (relay_valid[lane]) begin
        tail[lane] <= previous[lane];
        previous[lane] <= pushed[lane];
      end
    end

    // first half of the lookup, loaded in every cycle
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      always_ff @(posedge clk) begin
        candidate[lane][bank] <= successor[{3'(bank), head[lane][ENTRY_WIDTH-1:0]}];
      end
    end

    for (genvar list = 0; list < 2; list++) begin : g_list
      logic pushing;
      logic popping;
      logic single;

      assign pushing = relay_valid[lane] && push_list[lane] == 1'(list);
      assign popping = pop[lane] && pop_list[lane] == 1'(list);
      assign single = first[lane][list] == (push_list[lane] == 1'(list) ? tail[lane] : previous[lane]);

      assign held_next[lane][list] = pushing || (held[lane][list] && !(popping && single));

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          held[lane][list] <= 1'b0;
          lookup[lane][list] <= 1'b0;
        end else begin
          held[lane][list] <= held_next[lane][list];
          lookup[lane][list] <= popping && !single;
        end
      end

      // second half of the lookup, or a read onto an empty list
      assign first_next[lane][list] = lookup[lane][list] ? candidate[lane][first[lane][list][PAIR_WIDTH-1 -: 3]]
                                      : pushing && (!held[lane][list] || (popping && single)) ? pushed[lane]
                                      : first[lane][list];

      always_ff @(posedge clk) begin
        first[lane][list] <= first_next[lane][list];
      end
    end
  end

  // successor writes, at most one lane per pair because the lists' tails differ
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [LANES-1:0] link;
    logic [PAIR_WIDTH-1:0] link_value;

    always_comb begin
      link_value = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        link[lane] = linked[lane] && tail[lane] == PAIR_WIDTH'(pair);
        link_value = link_value | (pushed[lane] & {PAIR_WIDTH{link[lane]}});
      end
    end

    always_ff @(posedge clk) begin
      if (|link) begin
        successor[pair] <= link_value;
      end
    end
  end

  // response port registers, decoded by bank here so that they drive the banks directly
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          lrsp_valid[bank][lane] <= 1'b0;
        end else begin
          lrsp_valid[bank][lane] <= lrd_rsp_valid[lane] && route[lane][bank];
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_entry
    always_ff @(posedge clk) begin
      lrsp_entry[lane*ENTRY_WIDTH +: ENTRY_WIDTH] <= head[lane][ENTRY_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    lrsp_next <= lrd_rsp_next;
  end

endmodule
