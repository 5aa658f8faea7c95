// ============================================================================
// tb_sram_enables.sv  Testbench wrapper judging the SRAM enables
// ============================================================================

`timescale 1ns / 1ps

module tb_sram_enables;

  tb_puppis_trig bench ();

  // --------------------------------------------------------------------------
  // SRAM list
  // --------------------------------------------------------------------------

  // RING_LANE_SRAMS selects the ring of releases 1.0 to 1.3, one 512x16 per
  // lane. Without it the ring is the compact derivative's two SRAMs.
`ifdef RING_LANE_SRAMS
  localparam int SRAMS = 10;
`else
  localparam int SRAMS = 4;
`endif
  localparam int FIRST_RING = 2;
  localparam int ERRORS_SHOWN = 10;

  wire [SRAMS-1:0] memory_enable;
  wire [SRAMS-1:0] write_enable;
  wire [SRAMS-1:0] read_enable;
  string           names [SRAMS];

  // Lane pairs whose request reads each ring SRAM, one bit per pair
  logic [3:0]      pairs_read [SRAMS];

`define WATCH_SRAM(INDEX, NAME, PAIRS, WRAPPER) \
  assign memory_enable[INDEX] = WRAPPER.u_macro.A_MEN; \
  assign write_enable[INDEX]  = WRAPPER.u_macro.A_WEN; \
  assign read_enable[INDEX]   = WRAPPER.u_macro.A_REN; \
  initial begin \
    names[INDEX]      = NAME; \
    pairs_read[INDEX] = PAIRS; \
  end

  `WATCH_SRAM(0, "u_coef_ram", 4'b0000, bench.dut.u_loader.u_coef_ram)
  `WATCH_SRAM(1, "u_offs_ram", 4'b0000, bench.dut.u_loader.u_offs_ram)
`ifdef RING_LANE_SRAMS
  `WATCH_SRAM(2, "u_ring_ram[0]", 4'b0001, bench.dut.u_ring.u_ring_ram[0].u_sram)
  `WATCH_SRAM(3, "u_ring_ram[1]", 4'b0001, bench.dut.u_ring.u_ring_ram[1].u_sram)
  `WATCH_SRAM(4, "u_ring_ram[2]", 4'b0010, bench.dut.u_ring.u_ring_ram[2].u_sram)
  `WATCH_SRAM(5, "u_ring_ram[3]", 4'b0010, bench.dut.u_ring.u_ring_ram[3].u_sram)
  `WATCH_SRAM(6, "u_ring_ram[4]", 4'b0100, bench.dut.u_ring.u_ring_ram[4].u_sram)
  `WATCH_SRAM(7, "u_ring_ram[5]", 4'b0100, bench.dut.u_ring.u_ring_ram[5].u_sram)
  `WATCH_SRAM(8, "u_ring_ram[6]", 4'b1000, bench.dut.u_ring.u_ring_ram[6].u_sram)
  `WATCH_SRAM(9, "u_ring_ram[7]", 4'b1000, bench.dut.u_ring.u_ring_ram[7].u_sram)
`else
  `WATCH_SRAM(2, "u_ring_ram_lower", 4'b1111, bench.dut.u_ring.u_ring_ram_lower)
  `WATCH_SRAM(3, "u_ring_ram_upper", 4'b1111, bench.dut.u_ring.u_ring_ram_upper)
`endif

`undef WATCH_SRAM

  // --------------------------------------------------------------------------
  // Edge by edge
  // --------------------------------------------------------------------------

  longint unsigned cycles = 0;
  longint unsigned enables [SRAMS];
  longint unsigned ring_writes = 0;
  longint unsigned requests = 0;
  longint unsigned overlaps = 0;
  longint unsigned strays = 0;
  longint unsigned unknowns = 0;
  int              errors_shown [SRAMS];

  // A request taken at the port at one edge is registered there and reads
  // the ring SRAMs at the next edge, so the handshake is kept for one edge.
  bit              request_taken = 1'b0;
  logic [3:0]      request_pair = 4'b0000;

  // The first errors of each SRAM are printed, every one is counted.
  task automatic show_error(input int index, input string message);
    if (errors_shown[index] < ERRORS_SHOWN) begin
      $display("%0.1f ns ERROR sram enables: %s %s at edge %0d", $realtime, names[index], message, cycles);
    end
    errors_shown[index] = errors_shown[index] + 1;
  endtask

  initial begin
    foreach (enables[index]) begin
      enables[index] = 0;
      errors_shown[index] = 0;
    end
  end

  // Sampled at the rising edge, before any register takes its new value, so
  // the enables are those that the SRAMs see at this edge.
  //
  // The registers that drive the SRAM pins take the clocked core reset,
  // which asserts two edges after rst_core_n falls, so at the first two
  // edges of the power-up reset their enables may still be unknown.
  always @(posedge bench.clk_core) begin
    logic ring_write;
    bit   powering_up;
    ring_write = bench.dut.u_ring.ring_write === 1'b1;
    cycles = cycles + 1;
    ring_writes = ring_writes + longint'(ring_write);
    powering_up = cycles <= 2 && bench.dut.rst_core_n !== 1'b1;

    for (int index = 0; index < SRAMS; index++) begin
      if (powering_up) begin
        continue;
      end
      if ($isunknown(memory_enable[index])
          || (memory_enable[index] && $isunknown({write_enable[index], read_enable[index]}))) begin
        unknowns = unknowns + 1;
        show_error(index, $sformatf("enables unknown (A_MEN %b, A_WEN %b, A_REN %b)", memory_enable[index],
                                    write_enable[index], read_enable[index]));
      end else if (memory_enable[index]) begin
        enables[index] = enables[index] + 1;
        if (write_enable[index] && read_enable[index]) begin
          overlaps = overlaps + 1;
          show_error(index, "enabled with A_WEN and A_REN both asserted");
        end
        if (index >= FIRST_RING && !ring_write && !(request_taken && (pairs_read[index] & request_pair) != 0)) begin
          strays = strays + 1;
          show_error(index, "enabled with neither a ring write nor a taken request of its lane pair");
        end
      end
    end

    request_taken = bench.cap_req_valid === 1'b1 && bench.cap_req_ready === 1'b1;
    request_pair  = 4'b0001 << bench.cap_req_addr[1:0];
    requests = requests + longint'(request_taken);
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  // The testbench prints its own verdict before $finish, so this one follows
  // it as the last line of the log.
  final begin
    string counts;
    bit    failed;
    counts = "";
    failed = 1'b0;
    foreach (names[index]) begin
      counts = {counts, $sformatf(" %s %0d", names[index], enables[index])};
    end
    $display("sram enables: test %s, %0d cycles, %0d ring writes, %0d requests taken, enables%s, %0d read/write overlaps, %0d stray ring enables, %0d unknown",
             bench.test_name, cycles, ring_writes, requests, counts, overlaps, strays, unknowns);

    if (cycles == 0) begin
      $display("ERROR sram enables: no rising edge of clk_core seen");
      failed = 1'b1;
    end
    foreach (names[index]) begin
      if (enables[index] == 0) begin
        $display("ERROR sram enables: %s never enabled", names[index]);
        failed = 1'b1;
      end
    end
    if (overlaps != 0 || strays != 0 || unknowns != 0) begin
      failed = 1'b1;
    end
    if (!bench.finished || bench.error_count != 0) begin
      $display("ERROR sram enables: the testbench did not end on BENCH PASS");
      failed = 1'b1;
    end

    if (failed) begin
      $display("SRAM ENABLES FAIL");
      $error("SRAM enable rules broken in test %s", bench.test_name);
    end else begin
      $display("SRAM ENABLES PASS");
    end
  end

endmodule
