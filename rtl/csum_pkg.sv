package csum_pkg;

    localparam int CHIPS_PER_FRAME = 38400;

    // parameter set, as in PENDING_LO and ACTIVE_LO
    localparam int SET_NODE_HI = 9;
    localparam int SET_NODE_LO = 0;
    localparam int SET_GAIN_HI = 19;
    localparam int SET_GAIN_LO = 10;
    localparam int SET_CARRIER_HI = 21;
    localparam int SET_CARRIER_LO = 20;
    localparam int SET_MAP = 22;
    localparam int SET_STTD = 23;
    localparam int SET_START = 24;
    localparam int SET_BITS = 25;

    // parameter SRAM words
    localparam int WORD_OFFSET_HI = 32;
    localparam int WORD_OFFSET_LO = 25;
    localparam int ACTIVE_RP_HI = 39;
    localparam int ACTIVE_RP_LO = 33;
    localparam int PENDING_ARM = 33;
    localparam int PENDING_WP_HI = 36;
    localparam int PENDING_WP_LO = 34;

    // register addresses
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_CARRIER = 16'h0001;
    localparam logic [15:0] ADDR_STATUS = 16'h0002;
    localparam logic [15:0] ADDR_UNDERRUN = 16'h0003;
    localparam logic [15:0] ADDR_FRAME = 16'h0004;
    localparam logic [15:0] ADDR_SCRAMBLE = 16'h0008;
    localparam logic [15:0] ADDR_PENDING = 16'h1000;
    localparam logic [15:0] ADDR_ACTIVE = 16'h2000;

    localparam logic [15:0] ID_CODE = 16'h4353;
    localparam logic [3:0] REVISION = 4'h1;

    // refill-order field of ID: 0 words first (release 1.1 at 12 lanes), 1 4-chip refills first, 2 paced port
    localparam logic [3:0] REFILL_ORDER = 4'h2;

    // least spacing of taken words at the symbol port, in core cycles
    localparam int PORT_SPACING = 8;

    // ring packet
    localparam logic [7:0] CMD_WRITE = 8'h01;
    localparam logic [7:0] CMD_READ = 8'h02;
    localparam logic [7:0] CMD_FETCH = 8'h03;
    localparam logic [7:0] RING_OK = 8'h01;
    localparam logic [7:0] RING_BUSY = 8'h02;
    localparam logic [7:0] RING_ERROR = 8'h03;

    // parameter access status from the scheduler
    localparam logic [1:0] PR_OK = 2'd0;
    localparam logic [1:0] PR_BUSY = 2'd1;

    // access status across the ring crossing
    localparam logic [2:0] ACCESS_OK = 3'd1;
    localparam logic [2:0] ACCESS_ERROR = 3'd3;
    localparam logic [2:0] ACCESS_REFUSED = 3'd4;

endpackage
