// ============================================================================
// tb_registers.svh  Register map and host address map
// ============================================================================

localparam int REG_ID                     = 'h00;
localparam int REG_CONTROL                = 'h01;
localparam int REG_STATUS                 = 'h02;
localparam int REG_STATUS_CLEAR           = 'h03;
localparam int REG_CHANNEL_ENABLE         = 'h04;
localparam int REG_CHANNEL_IDLE           = 'h05;
localparam int REG_BLOCKS_PER_INTEGRATION = 'h06;
localparam int REG_INTEGRATION_COUNT      = 'h07;
localparam int REG_BLOCK_COUNT            = 'h08;
localparam int REG_SWAP_ACK               = 'h09;
localparam int REG_IRQ_STATUS             = 'h0A;
localparam int REG_PPS_BLOCK              = 'h0B;
localparam int REG_PPS_OFFSET             = 'h0C;
localparam int REG_LAST_BLOCK_CYCLES      = 'h0D;
localparam int REG_MAX_SWITCH_CYCLES      = 'h0E;
localparam int REG_SCRATCH                = 'h0F;
localparam int REG_BIST_RESULT            = 'h10;

localparam logic [31:0] ENGINE_RUN             = 32'h01;
localparam logic [31:0] SAMPLE_RESET           = 32'h02;
localparam logic [31:0] CPU_RESET              = 32'h04;
localparam logic [31:0] IRQ_SWAP_ENABLE        = 32'h08;
localparam logic [31:0] IRQ_PPS_ENABLE         = 32'h10;
localparam logic [31:0] IRQ_SAMPLE_LOST_ENABLE = 32'h20;
localparam logic [31:0] CONTROL_BITS           = 32'h3F;

localparam logic [31:0] SAMPLE_IN_RESET = 32'h01;
localparam logic [31:0] ENGINE_BUSY     = 32'h02;
localparam logic [31:0] OVERRUN         = 32'h04;
localparam logic [31:0] CTX_ERROR       = 32'h08;
localparam logic [31:0] BLOCK_OVERRUN   = 32'h10;
localparam logic [31:0] BIST_ACTIVE     = 32'h20;
localparam logic [31:0] SAMPLE_LOST     = 32'h40;

localparam logic [31:0] IRQ_SWAP        = 32'h1;
localparam logic [31:0] IRQ_PPS         = 32'h2;
localparam logic [31:0] IRQ_SAMPLE_LOST = 32'h4;

localparam logic [15:0] IMEM_BASE     = 16'h0000;
localparam logic [15:0] DMEM_BASE     = 16'h0400;
localparam logic [15:0] CONTEXT_BASE  = 16'h0800;
localparam logic [15:0] BANK_BASE     = 16'h0C00;
localparam logic [15:0] REGISTER_BASE = 16'h0E00;
