// ----------------------------------------------------------------------------
// tb_spare_arbiter.sv : spare RAM round-robin grant in four states
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_spare_arbiter;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  localparam int REQUESTERS = 4;
  localparam int LONGEST_WAIT = 3;

  function automatic string name_of(int who);
    case (who)
      0:       return "host write";
      1:       return "host read";
      2:       return "channel A";
      default: return "channel B";
    endcase
  endfunction

  logic       core_clk;
  logic       rst_n;
  logic [3:0] request;
  wire  [3:0] grant;
  wire        hr_rvalid;
  wire        ca_rvalid;
  wire        cb_rvalid;
  wire [31:0] rdata;
  wire        bist_mismatch;

  spare_port dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .hw_req        (request[0]),
    .hw_addr       (8'h10),
    .hw_wdata      (32'h0000_0000),
    .hw_grant      (grant[0]),
    .hr_req        (request[1]),
    .hr_addr       (8'h20),
    .hr_grant      (grant[1]),
    .hr_rvalid     (hr_rvalid),
    .ca_req        (request[2]),
    .ca_write      (1'b0),
    .ca_addr       (8'h30),
    .ca_wdata      (32'h0000_0000),
    .ca_grant      (grant[2]),
    .ca_rvalid     (ca_rvalid),
    .cb_req        (request[3]),
    .cb_write      (1'b0),
    .cb_addr       (8'h40),
    .cb_wdata      (32'h0000_0000),
    .cb_grant      (grant[3]),
    .cb_rvalid     (cb_rvalid),
    .rdata         (rdata),
    .bist_en       (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'h00),
    .bist_pattern  (2'b00),
    .bist_mismatch (bist_mismatch)
  );

  initial begin
    core_clk = 1'b0;
    forever #3.75 core_clk = ~core_clk;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int failures = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20)
      $display("spare_arbiter: FAIL at %0t: %s", $time, message);
  endtask

  // Requests change after the falling edge, and the grant is judged just
  // before the rising edge that takes it.
  task automatic sample_cycle(output logic [3:0] seen);
    @(negedge core_clk);
    #3.0;
    seen = grant;
    if ($isunknown(grant))
      fail($sformatf("grant %04b is unknown for request %04b", grant, request));
    else if ((grant & ~request) != 0)
      fail($sformatf("grant %04b without a request (%04b)", grant, request));
    else if ($countones(grant) > 1)
      fail($sformatf("grant %04b to more than one requester", grant));
    @(posedge core_clk);
    #0.5;
  endtask

  // One requester alone must be granted within the longest wait.
  task automatic alone(int who, string after, output bit granted);
    logic [3:0] seen;
    granted = 1'b0;
    request = 4'b0001 << who;
    for (int cycle = 0; cycle <= LONGEST_WAIT && !granted; cycle++) begin
      sample_cycle(seen);
      granted = seen[who] === 1'b1;
    end
    request = 4'b0000;
    if (!granted)
      fail($sformatf("%s alone, %s: no grant in %0d cycles", name_of(who), after, LONGEST_WAIT + 1));
  endtask

  // --------------------------------------------------------------------------
  // Steps
  // --------------------------------------------------------------------------

  initial begin
    logic [3:0] seen;
    bit         granted;
    int         waited [REQUESTERS];
    int         grants [REQUESTERS];

    request = 4'b0000;
    rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #1.0;
    rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.5;

    // Each requester alone after reset
    for (int who = 0; who < REQUESTERS; who++)
      alone(who, "after reset", granted);

    // Each requester alone after a grant to every requester
    for (int last = 0; last < REQUESTERS; last++)
      for (int who = 0; who < REQUESTERS; who++) begin
        alone(last, "to set the last grant", granted);
        if (granted)
          alone(who, $sformatf("last grant to %s", name_of(last)), granted);
      end

    // Full contention, from every last grant
    for (int last = 0; last < REQUESTERS; last++) begin
      alone(last, "before full contention", granted);
      request = 4'b1111;
      for (int who = 0; who < REQUESTERS; who++) begin
        waited[who] = 0;
        grants[who] = 0;
      end
      for (int cycle = 0; cycle < 4 * REQUESTERS; cycle++) begin
        sample_cycle(seen);
        for (int who = 0; who < REQUESTERS; who++) begin
          if (seen[who] === 1'b1) begin
            waited[who] = 0;
            grants[who]++;
          end else begin
            waited[who]++;
            if (waited[who] == LONGEST_WAIT + 1)
              fail($sformatf("%s waits %0d cycles under full contention, last grant to %s",
                             name_of(who), waited[who], name_of(last)));
          end
        end
      end
      request = 4'b0000;
      for (int who = 0; who < REQUESTERS; who++)
        if (grants[who] != REQUESTERS)
          fail($sformatf("%s granted %0d times in %0d cycles of full contention, last grant to %s",
                         name_of(who), grants[who], 4 * REQUESTERS, name_of(last)));
    end

    if (failures == 0)
      $display("spare_arbiter: PASS");
    else
      $display("spare_arbiter: FAIL, %0d failures", failures);
    $finish;
  end

  initial begin
    #100000.0;
    $display("spare_arbiter: FAIL, watchdog");
    $finish;
  end

endmodule
