// ============================================================================
// fakeram_256x64.v  Behavioural model of the kit's 256x64 SRAM
// ============================================================================

// Stuck-at cells for fault tests. Every instance enrols under its full name
// at time zero, and a testbench plants a cell through plant() by the end of
// that name, so the bench never refers to a path inside the design and the
// same call serves the RTL and the netlists.
package fakeram_fault;

  string    name     [$];
  bit       armed    [$];
  bit [7:0] address  [$];
  bit [5:0] position [$];
  bit       value    [$];

  function automatic int enrol(string path);
    name.push_back(path);
    armed.push_back(1'b0);
    address.push_back(8'd0);
    position.push_back(6'd0);
    value.push_back(1'b0);
    return name.size() - 1;
  endfunction

  // The whole name, or its end after a dot. Gate-level flattening prefixes
  // the names of hardened blocks with u_ (u_gen_tile[0].u_tile), so the end
  // may also follow ".u_".
  function automatic bit ends_with(string path, string ending);
    int start;
    start = path.len() - ending.len();
    if (start < 0 || path.substr(start, path.len() - 1) != ending) begin
      return 1'b0;
    end
    return start == 0 || path[start - 1] == "." ||
           (start >= 3 && path.substr(start - 3, start - 1) == ".u_");
  endfunction

  // Returns the number of instances that the ending names, and plants the
  // cell only where that is exactly one
  function automatic int plant(string ending, int cell_address, int cell_bit, bit stuck);
    int found;
    int slot;
    found = 0;
    for (int i = 0; i < name.size(); i++) begin
      if (ends_with(name[i], ending)) begin
        found++;
        slot = i;
      end
    end
    if (found == 1) begin
      armed[slot]    = 1'b1;
      address[slot]  = cell_address[7:0];
      position[slot] = cell_bit[5:0];
      value[slot]    = stuck;
    end
    return found;
  endfunction

  function automatic void clear();
    foreach (armed[i]) begin
      armed[i] = 1'b0;
    end
  endfunction

endpackage

// The kit's own model ORs a write into the old word, which no real SRAM
// does and which breaks the March test, so this model overwrites. Read data
// is unknown after a cycle without enable, as in the kit's model.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  integer    slot;

  initial slot = fakeram_fault::enrol($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'bx;
    end

    // Planted stuck cell, written and read as its value
    if (fakeram_fault::armed[slot] && ce_in && addr_in == fakeram_fault::address[slot]) begin
      mem[addr_in][fakeram_fault::position[slot]] <= fakeram_fault::value[slot];
      rd_out[fakeram_fault::position[slot]]       <= fakeram_fault::value[slot];
    end
  end

endmodule
