// ============================================================================
// bank_gate_tb.sv
// Next-hop row through stalls with gated bank clocks
// ============================================================================

`timescale 1ns/1ps

module bank_gate_tb;

  localparam real ClockPeriod = 0.8;

  localparam logic [1:0] KindHeader = 2'd0;
  localparam logic [1:0] KindAck    = 2'd2;
  localparam logic [1:0] KindRead   = 2'd3;
  localparam logic [3:0] OpWriteHi  = 4'h3;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clock         = 1'b0;
  logic         rst           = 1'b1;
  logic         adv           = 1'b1;
  logic         ingress_valid = 1'b0;
  logic [1:0]   ingress_kind  = KindHeader;
  logic [15:0]  ingress_tag   = 16'h0000;
  logic [127:0] ingress_word  = '0;

  logic         stage1_valid;
  logic [1:0]   stage1_kind;
  logic [15:0]  stage1_tag;
  logic [127:0] stage1_word;
  logic         stage1_lookup;
  logic [4:0]   stage1_template_enable;
  logic         stage1_template_write;
  logic [127:0] nexthop_row;

  enc_nexthop dut (
    .clock                  (clock),
    .rst                    (rst),
    .scan_en                (1'b0),
    .test_mode              (1'b0),
    .adv                    (adv),
    .ingress_valid          (ingress_valid),
    .ingress_kind           (ingress_kind),
    .ingress_tag            (ingress_tag),
    .ingress_word           (ingress_word),
    .stage1_valid           (stage1_valid),
    .stage1_kind            (stage1_kind),
    .stage1_tag             (stage1_tag),
    .stage1_word            (stage1_word),
    .stage1_lookup          (stage1_lookup),
    .stage1_template_enable (stage1_template_enable),
    .stage1_template_write  (stage1_template_write),
    .nexthop_row            (nexthop_row)
  );

  always #(ClockPeriod / 2) clock = ~clock;

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [127:0] table_row [4][256];
  int           stage1_bank   = -1;
  logic [7:0]   stage1_row    = 8'h00;
  bit           stage1_fresh  = 1'b0;
  int           cycle         = 0;
  int           checked       = 0;
  int           failed        = 0;

  // The row is unknown only in the cycle after the write edge. Every stalled
  // edge after it reads the row just written.
  function automatic void reference_edge();
    if (rst) begin
      stage1_bank = -1;
    end else if (!adv) begin
      stage1_fresh = 1'b0;
    end else if (ingress_valid && ingress_kind == KindHeader) begin
      stage1_bank  = int'(ingress_tag[11:10]);
      stage1_row   = ingress_tag[9:2];
      stage1_fresh = 1'b0;
    end else if (ingress_valid && ingress_tag[11:10] == 2'b00 &&
                 (ingress_kind == KindRead ||
                  (ingress_kind == KindAck && ingress_tag[15:12] == OpWriteHi))) begin
      stage1_bank  = int'(ingress_tag[9:8]);
      stage1_row   = ingress_tag[7:0];
      stage1_fresh = (ingress_kind == KindAck);
      if (stage1_fresh)
        table_row[stage1_bank][stage1_row] = {ingress_word[63:0], ingress_word[127:64]};
    end else begin
      stage1_bank = -1;
    end
  endfunction

  function automatic void compare_row();
    logic [127:0] expected;
    if (stage1_bank >= 0 && stage1_fresh)
      return;
    expected = (stage1_bank < 0) ? 128'h0 : table_row[stage1_bank][stage1_row];
    checked++;
    if (nexthop_row !== expected) begin
      failed++;
      $display("FAIL cycle %0d: bank %0d row 0x%02h adv %b, nexthop_row %h, expected %h",
               cycle, stage1_bank, stage1_row, adv, nexthop_row, expected);
    end
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Inputs change while the clock is low, where the gate latches are open
  task automatic step(bit advance, bit valid, logic [1:0] kind, logic [15:0] tag,
                      logic [127:0] word = '0);
    adv           = advance;
    ingress_valid = valid;
    ingress_kind  = kind;
    ingress_tag   = tag;
    ingress_word  = word;
    @(posedge clock);
    reference_edge();
    @(negedge clock);
    cycle++;
    compare_row();
  endtask

  task automatic write_row(int bank, logic [7:0] row, logic [127:0] word, bit advance = 1'b1);
    step(advance, 1'b1, KindAck, {OpWriteHi, 4'(bank), row}, word);
  endtask

  task automatic lookup(int bank, logic [7:0] row, bit advance = 1'b1);
    step(advance, 1'b1, KindHeader, {4'h1, 2'(bank), row, 2'b00});
  endtask

  task automatic read_back(int bank, logic [7:0] row, bit advance = 1'b1);
    step(advance, 1'b1, KindRead, {4'h4, 4'(bank), row});
  endtask

  task automatic idle(bit advance = 1'b1);
    step(advance, 1'b0, KindHeader, 16'h0000);
  endtask

  function automatic logic [127:0] pattern(int seed);
    return {4{32'h9e3779b9 * (seed + 1)}} ^ {seed[7:0], 120'h0};
  endfunction

  initial begin
    @(negedge clock);

    // Reset
    repeat (3) idle();
    rst = 1'b0;
    idle();

    // One row in every bank, each from a different bank than the one before
    write_row(0, 8'h21, pattern(0));
    write_row(1, 8'h05, pattern(1));
    write_row(2, 8'h40, pattern(2));
    write_row(3, 8'h7f, pattern(3));

    // Write held in stage 1 while ingress addresses another bank
    write_row(0, 8'h22, pattern(4));
    lookup(3, 8'h7f, 1'b0);
    lookup(3, 8'h7f, 1'b0);
    lookup(3, 8'h7f);

    // Write held in stage 1 with ingress empty
    write_row(2, 8'h41, pattern(5));
    idle(1'b0);
    idle(1'b0);
    idle();

    // Write held in stage 1 while ingress addresses the same bank
    write_row(1, 8'h06, pattern(6));
    lookup(1, 8'h05, 1'b0);
    lookup(1, 8'h05);

    // Reads through stalls
    lookup(0, 8'h21);
    lookup(0, 8'h22, 1'b0);
    lookup(0, 8'h22);
    read_back(2, 8'h40);
    lookup(2, 8'h41);
    idle(1'b0);
    idle(1'b0);
    idle();
    lookup(1, 8'h06);
    read_back(3, 8'h7f, 1'b0);
    read_back(3, 8'h7f);
    idle();

    if (failed == 0 && checked > 0)
      $display("BANK GATE PASS: %0d cycles checked", checked);
    else
      $fatal(1, "BANK GATE FAIL: %0d of %0d cycles", failed, checked);
    $finish;
  end

endmodule
