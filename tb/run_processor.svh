// ============================================================================
// run_processor.svh  RV32IM self-check program and its results
// ============================================================================

  localparam int PROCESSOR_TEST_WORDS = 1024;
  localparam int BOOTH_FIRST_WORD     = 128;
  localparam int BOOTH_WORDS          = 128;

  logic [31:0] processor_test [0:PROCESSOR_TEST_WORDS-1];

  // Results of tb/processor_test.S at data memory words 0 to 55 and 80 to 83
  // (mstatus in the trap handler), worked out from the RV32IM definitions.
  // Word 41 (cycles between two mcycle reads) is checked for a range instead.
  // Word 55 is the difference of two minstret reads four instructions apart,
  // which counts the first read and those four.
  function automatic logic [31:0] processor_result(input int index);
    case (index)
      0:  return 32'h1111_1110;
      1:  return 32'h1357_9BE0;
      2:  return 32'hECE8_ECE0;
      3:  return 32'hFFFF_FFF9;
      4:  return 32'h1214_1218;
      5:  return 32'h91A2_B3C0;
      6:  return 32'h1FDB_9753;
      7:  return 32'hFFDB_9753;
      8:  return 32'h0000_0001;
      9:  return 32'h0000_0000;
      10: return 32'h0000_0000;
      11: return 32'h0000_0001;
      12: return 32'hEDCB_A987;
      13: return 32'hFFFF_FFFF;
      14: return 32'h0000_0001;
      15: return 32'h0000_10D8;
      16: return 32'h3506_8740;
      17: return 32'hFFEB_4992;
      18: return 32'hFFEB_4992;
      19: return 32'h121F_A00A;
      20: return 32'h365E_E017;
      21: return 32'hFFFF_FFFE;
      22: return 32'hFFFF_FFFF;
      23: return 32'h54F4_3E32;
      24: return 32'h0000_0002;
      25: return 32'hFFFF_FFFF;
      26: return 32'h1234_5678;
      27: return 32'hFFFF_FFFF;
      28: return 32'h8000_0000;
      29: return 32'h0000_0000;
      30: return 32'hFEDC_7898;
      32: return 32'hFEDC_7899;
      33: return 32'hFFFF_FFFE;
      34: return 32'h0000_00FE;
      35: return 32'hFFFF_FEDC;
      36: return 32'h0000_FEDC;
      37: return 32'h0000_001A;
      38: return 32'h0000_01C8;
      39: return 32'h0000_0010;
      40: return 32'h0000_5A5A;
      42: return 32'h0000_0100;
      43: return 32'hFFFF_F0E1;
      44: return 32'hFFFF_8001;
      45: return 32'hFFFF_FF80;
      46: return 32'h0000_F0E1;
      47: return 32'h8618_6186;
      48: return 32'h2492_4924;
      49: return 32'h6186_1861;
      50: return 32'hB6DB_6DB6;
      51: return 32'hC000_0000;
      52: return 32'h8618_6186;
      53: return 32'h0000_0088;
      54: return 32'h0000_0080;
      55: return 32'h0000_0005;
      80: return 32'h0000_0080;
      81: return 32'h0000_0080;
      82: return 32'h0000_0080;
      83: return 32'h0000_0000;
      84: return 32'h0000_0000;
      85: return 32'h0000_0001;
      default: return 32'h0;
    endcase
  endfunction

  // Booth loop of tb/processor_test.S: for nibble n, mul, mulh, mulhsu and
  // mulhu of 0xC6A4A793 by n repeated, then of n repeated by 0xC6A4A793.
  function automatic logic [31:0] booth_result(input int index);
    logic [31:0] pattern;
    logic [31:0] first;
    logic [31:0] second;
    logic [63:0] signed_product;
    logic [63:0] mixed_product;
    logic [63:0] unsigned_product;

    pattern = 32'h1111_1111 * 32'(index / 8);
    first   = (index % 8 < 4) ? 32'hC6A4_A793 : pattern;
    second  = (index % 8 < 4) ? pattern : 32'hC6A4_A793;

    signed_product   = {{32{first[31]}}, first} * {{32{second[31]}}, second};
    mixed_product    = {{32{first[31]}}, first} * {32'h0, second};
    unsigned_product = {32'h0, first} * {32'h0, second};
    case (index % 4)
      0:       return signed_product[31:0];
      1:       return signed_product[63:32];
      2:       return mixed_product[63:32];
      default: return unsigned_product[63:32];
    endcase
  endfunction

  task automatic run_processor();
    logic [31:0] data[$];
    logic [31:0] value;
    int          length;

    start_watchdog(1000.0);
    power_up();
    identify();

    for (int i = 0; i < PROCESSOR_TEST_WORDS; i++)
      processor_test[i] = 32'hFFFF_FFFF;
    $readmemh("tb/processor_test.hex", processor_test);
    length = 0;
    for (int i = 0; i < PROCESSOR_TEST_WORDS; i++)
      if (processor_test[i] !== 32'hFFFF_FFFF)
        length = i + 1;
    if (length < 100)
      give_up("tb/processor_test.hex is missing or short");
    data = {};
    for (int i = 0; i < length; i++)
      data.push_back(processor_test[i]);
    spi_write(IMEM_BASE, data);

    reg_write(REG_CONTROL, 32'h0);
    wait_register(REG_SCRATCH, 32'hFFFF_FFFF, 32'h600D, 20, "processor test: end marker in SCRATCH");

    spi_read(DMEM_BASE, 86, data);
    for (int i = 0; i < 86; i++) begin
      if (i > 55 && i < 80)
        continue;
      if (i == 31)
        continue;
      if (i == 41) begin
        if (data[i] == 0 || data[i] > 32)
          fail($sformatf("processor test: mcycle advanced by %0d between two reads", data[i]));
        continue;
      end
      if (data[i] !== processor_result(i))
        fail($sformatf("processor test: result word %0d is 0x%08h, expected 0x%08h", i, data[i],
                       processor_result(i)));
    end
    if (data[31][31:16] !== 16'h5678)
      fail($sformatf("processor test: halfword store gave 0x%08h", data[31]));

    spi_read(DMEM_BASE + 16'(BOOTH_FIRST_WORD), BOOTH_WORDS, data);
    for (int i = 0; i < BOOTH_WORDS; i++)
      if (data[i] !== booth_result(i))
        fail($sformatf("processor test: Booth word %0d (nibble %0h, %s) is 0x%08h, expected 0x%08h", i, i / 8,
                       (i % 4 == 0) ? "mul" : (i % 4 == 1) ? "mulh" : (i % 4 == 2) ? "mulhsu" : "mulhu",
                       data[i], booth_result(i)));

    // Trap causes of ecall, ebreak and an illegal instruction
    spi_read(DMEM_BASE + 16'h40, 3, data);
    expect_equal("processor test: mcause of ecall", data[0], 32'd11);
    expect_equal("processor test: mcause of ebreak", data[1], 32'd3);
    expect_equal("processor test: mcause of an illegal instruction", data[2], 32'd2);

    // The processor stays in its final loop.
    reg_read(REG_SCRATCH, value);
    expect_equal("processor test: SCRATCH after the end", value, 32'h600D);
    expect_loss_bits("processor: end of run");
  endtask
