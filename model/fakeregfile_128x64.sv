// storage upsets requested by a testbench
/* verilator lint_off DECLFILENAME */
/* verilator lint_off PROCASSINIT */
package fakeregfile_128x64_upset;

  // an instance takes a request when its own hierarchical name matches scope, in which * stands
  // for any text, so the same request finds the macro in RTL and in a flattened netlist
  string scope = "";
  logic [6:0] row = '0;
  logic [63:0] flips = '0;
  bit at_write = 0;
  int unsigned requested = 0;
  int unsigned applied = 0;

  function automatic bit scope_match(string pattern, string name);
    int p = 0;
    int n = 0;
    int star = -1;
    int resume = 0;
    if (pattern.len() == 0)
      return 0;
    while (n < name.len()) begin
      if (p < pattern.len() && pattern[p] == "*") begin
        star = p;
        resume = n;
        p++;
      end else if (p < pattern.len() && pattern[p] == name[n]) begin
        p++;
        n++;
      end else if (star >= 0) begin
        p = star + 1;
        resume++;
        n = resume;
      end else begin
        return 0;
      end
    end
    while (p < pattern.len() && pattern[p] == "*")
      p++;
    return p == pattern.len();
  endfunction

  // flip bits of a row on the next rising wclk, or at the next write of that row, after the write
  function automatic void request(string pattern, logic [6:0] address, logic [63:0] bits, bit on_write);
    scope = pattern;
    row = address;
    flips = bits;
    at_write = on_write;
    requested++;
  endfunction

  function automatic void landed();
    applied++;
  endfunction

endpackage
/* verilator lint_on PROCASSINIT */
/* verilator lint_on DECLFILENAME */

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] rows [128];

  // a read of the row written on the same edge returns the old contents
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= rows[raddr_in];
    end
  end

  // upset request held by this instance
  import fakeregfile_128x64_upset::*;

  string name;
  /* verilator lint_off PROCASSINIT */
  int unsigned taken = 0;
  bit armed = 0;
  /* verilator lint_on PROCASSINIT */
  bit armed_at_write;
  logic [6:0] armed_row;
  logic [63:0] armed_flips;
  logic [63:0] stored;

  initial name = $sformatf("%m");

  /* verilator lint_off BLKSEQ */
  always @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
    if (requested != taken) begin
      taken = requested;
      if (scope_match(scope, name)) begin
        armed = 1;
        armed_at_write = at_write;
        armed_row = row;
        armed_flips = flips;
      end
    end
    if (armed && (!armed_at_write || (wen_in && waddr_in == armed_row))) begin
      stored = (wen_in && waddr_in == armed_row) ? (rows[armed_row] & ~wmask_in) | (wdata_in & wmask_in)
                                                 : rows[armed_row];
      rows[armed_row] <= stored ^ armed_flips;
      armed = 0;
      landed();
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
