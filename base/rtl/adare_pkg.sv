package adare_pkg;

  // lane size, set from the first synthesis (accepted range 3 to 4)
  parameter int REGRESSORS = 4;
  parameter int LANES = 8;
  parameter int PASS_REGRESSORS = LANES * REGRESSORS;

  // pattern
  parameter int PATTERN_LENGTH = 255;
  parameter int POSITION_BITS = 8;

  // capture
  parameter int SAMPLE_BITS = 6;
  parameter int SAMPLES_PER_CYCLE = 4;
  parameter int PHASES = 16;
  parameter int PHASE_BITS = 4;
  parameter int FIELD_BITS = 16;
  parameter int WORD_BITS = SAMPLES_PER_CYCLE * FIELD_BITS;
  parameter int WORDS_PER_PHASE = 64;
  parameter int ACC_MACROS = 8;
  parameter int ACC_ADDR_BITS = 7;
  parameter int MAX_PERIODS = 1024;

  // regressors
  parameter int WEIGHT_BITS = 8;
  parameter int CLASSES = 16;
  parameter int PRODUCT_BITS = WEIGHT_BITS + FIELD_BITS;
  parameter int SUM_BITS = 40;

  // results
  parameter int RES_ADDR_BITS = 8;

  // write path
  parameter int CODE_BITS = 6;
  parameter int WRITE_BITS = 4;

  // scan
  parameter int SCAN_CHAINS = 20;
  parameter int LANE_SCAN_CHAINS = 2;

  // register map (word addresses)
  parameter logic [11:0] ADDR_ID = 12'h000;
  parameter logic [11:0] ADDR_CLOCK_CTRL = 12'h001;
  parameter logic [11:0] ADDR_STATUS = 12'h002;
  parameter logic [11:0] ADDR_IRQ_STATUS = 12'h003;
  parameter logic [11:0] ADDR_IRQ_ENABLE = 12'h004;
  parameter logic [11:0] ADDR_WR_CTRL = 12'h100;
  parameter logic [11:0] ADDR_PRECOMP = 12'h110;
  parameter logic [11:0] ADDR_CAP_CTRL = 12'h200;
  parameter logic [11:0] ADDR_CAP_START = 12'h201;
  parameter logic [11:0] ADDR_CAP_PERIODS = 12'h202;
  parameter logic [11:0] ADDR_CAP_WINDOWS = 12'h203;
  parameter logic [11:0] ADDR_CAP_STATUS = 12'h204;
  parameter logic [11:0] ADDR_PASS_CTRL = 12'h208;
  parameter logic [11:0] ADDR_PASS_STATUS = 12'h209;
  parameter logic [11:0] ADDR_LANE_CFG = 12'h300;
  parameter logic [11:0] ADDR_RESULTS = 12'h400;
  parameter logic [11:0] ADDR_ACC = 12'h800;

  parameter logic [31:0] ID_VALUE = 32'hADA3_0001;

  // maximal-length sequence, b[n+8] = b[n] ^ b[n+2] ^ b[n+3] ^ b[n+4], b[0..7] = 1
  function automatic logic [PATTERN_LENGTH-1:0] pattern_bits();
    logic [PATTERN_LENGTH+7:0] bits;
    bits = '0;
    for (int n = 0; n < 8; n++) begin
      bits[n] = 1'b1;
    end
    for (int n = 0; n < PATTERN_LENGTH; n++) begin
      bits[n + 8] = bits[n] ^ bits[n + 2] ^ bits[n + 3] ^ bits[n + 4];
    end
    return bits[PATTERN_LENGTH-1:0];
  endfunction

  parameter logic [PATTERN_LENGTH-1:0] PATTERN = pattern_bits();

endpackage
