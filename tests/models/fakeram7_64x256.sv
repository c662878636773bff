// Simulation model of fakeram7_64x256

// Access counts of every instance, for the testbench's coverage of the line buffer
package fakeram7_64x256_activity;

  string names [$];
  longint unsigned writes [$];
  longint unsigned reads [$];

  function automatic int register(string name);
    names.push_back(name);
    writes.push_back(0);
    reads.push_back(0);
    return names.size() - 1;
  endfunction

endpackage

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  localparam int DEPTH = 64;
  localparam logic [5:0] FAULT_ADDRESS = 6'd5;

  reg  [255:0] mem [0:DEPTH-1];
  wire [255:0] read_word;
  bit          stuck_fault;
  string       fault_pattern;
  string       instance_name;
  int          activity_index;

  // Arm the stuck-at fault named by +sram_fault
  initial begin
    stuck_fault = 1'b0;
    instance_name = $sformatf("%m");
    activity_index = fakeram7_64x256_activity::register(instance_name);
    if ($value$plusargs("sram_fault=%s", fault_pattern)) begin
      for (int i = 0; i + fault_pattern.len() <= instance_name.len(); i++) begin
        if (instance_name.substr(i, i + fault_pattern.len() - 1) == fault_pattern) begin
          stuck_fault = 1'b1;
        end
      end
    end
    if (stuck_fault) begin
      $display("%m: bit 0 of address %0d stuck at 1", FAULT_ADDRESS);
    end
  end

  // Apply the stuck-at fault on every read
  assign read_word = mem[addr_in] | 256'(stuck_fault && addr_in == FAULT_ADDRESS);

  // Count the accesses
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) fakeram7_64x256_activity::writes[activity_index]++;
    if (ce_in === 1'b1 && we_in === 1'b0) fakeram7_64x256_activity::reads[activity_index]++;
  end

  // Read, then write
  // A write returns the old word. With ce_in low, rd_out holds its last value,
  // where the kit's models drive X. An unknown address or write enable
  // corrupts every word, as the kit's models do.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^addr_in === 1'bx) || (we_in === 1'bx)) begin
        for (int i = 0; i < DEPTH; i++) begin
          mem[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        rd_out <= read_word;
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
