// IEEE 1149.1 test access port with identification and memory BIST registers.
module vagu_tap (
    input  wire        tck,
    input  wire        trst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        clk,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         mbist_start_level,
    input  wire        mbist_done_all,
    input  wire [49:0] mbist_status,
    output reg  [4:0]  mbist_diag_select,
    input  wire [6:0]  mbist_diag_addr
);

    localparam [3:0] TEST_LOGIC_RESET = 4'hF;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] UPDATE_IR        = 4'hD;

    localparam [3:0] INSTRUCTION_IDCODE       = 4'b0001;
    localparam [3:0] INSTRUCTION_MBIST_START  = 4'b0100;
    localparam [3:0] INSTRUCTION_MBIST_STATUS = 4'b0101;
    localparam [3:0] INSTRUCTION_MBIST_DIAG   = 4'b0110;

    localparam [31:0] IDCODE_VALUE = 32'h0A6A_B001;

    // CONTROLLER
    reg [3:0] state;
    reg [3:0] state_next;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= state_next;
    end

    // INSTRUCTION REGISTER
    reg [3:0] instruction_shift;
    reg [3:0] instruction;

    always @(posedge tck) begin
        if (state == CAPTURE_IR)
            instruction_shift <= INSTRUCTION_IDCODE;
        else if (state == SHIFT_IR)
            instruction_shift <= {tdi, instruction_shift[3:1]};
    end

    // falling edge in Update-IR
    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            instruction <= INSTRUCTION_IDCODE;
        else if (state == TEST_LOGIC_RESET)
            instruction <= INSTRUCTION_IDCODE;
        else if (state == UPDATE_IR)
            instruction <= instruction_shift;
    end

    wire select_idcode;
    wire select_start;
    wire select_status;
    wire select_diag;
    wire select_bypass;

    assign select_idcode = (instruction == INSTRUCTION_IDCODE);
    assign select_start  = (instruction == INSTRUCTION_MBIST_START);
    assign select_status = (instruction == INSTRUCTION_MBIST_STATUS);
    assign select_diag   = (instruction == INSTRUCTION_MBIST_DIAG);
    assign select_bypass = ~select_idcode & ~select_start & ~select_status & ~select_diag;

    // RESULT CAPTURE WINDOW
    // Status and diagnostic bits come from the core clock domain without synchronizers. They change
    // only while a run is active or within a few core cycles of a start request, and done_all is low
    // from that start until the run ends. The start level rises on the falling edge in Update-DR, and
    // the settle count loads on the rising edge that leaves it and covers the test clock periods before
    // the synchronized done_all can show the start. Every captured bit has then been stable for at least
    // a test clock period and no word is torn.
    wire      done_sync;
    reg [1:0] settle_count;
    wire      capture_allowed;

    vagu_sync2 u_done_sync (
        .clk (tck),
        .d   (mbist_done_all),
        .q   (done_sync)
    );

    assign capture_allowed = done_sync & (settle_count == 2'd0);

    // DATA REGISTERS
    reg [31:0] idcode_shift;
    reg        bypass_shift;
    reg        start_shift;
    reg [49:0] status_shift;
    reg [11:0] diag_shift;

    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            idcode_shift <= IDCODE_VALUE;
            bypass_shift <= 1'b0;
            start_shift  <= 1'b0;
            if (capture_allowed)
                status_shift <= mbist_status;
            else
                status_shift <= {1'b1, 49'd0};
            if (capture_allowed)
                diag_shift <= {mbist_diag_addr, mbist_diag_select};
            else
                diag_shift <= {7'd0, mbist_diag_select};
        end else if (state == SHIFT_DR) begin
            if (select_idcode)
                idcode_shift <= {tdi, idcode_shift[31:1]};
            if (select_bypass)
                bypass_shift <= tdi;
            if (select_start)
                start_shift <= tdi;
            if (select_status)
                status_shift <= {tdi, status_shift[49:1]};
            if (select_diag)
                diag_shift <= {tdi, diag_shift[11:1]};
        end
    end

    // UPDATE
    // Update-DR acts on the falling edge, so a start takes effect with TCK stopped in that state.
    wire start_update;

    assign start_update = (state == UPDATE_DR) & select_start;

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mbist_start_level <= 1'b0;
            mbist_diag_select <= 5'd0;
        end else begin
            if (start_update)
                mbist_start_level <= start_shift;
            if ((state == UPDATE_DR) & select_diag)
                mbist_diag_select <= diag_shift[4:0];
        end
    end

    // settle count
    always @(posedge tck or negedge trst_n) begin
        if (!trst_n)
            settle_count <= 2'd0;
        else if (start_update & start_shift)
            settle_count <= 2'd3;
        else if (settle_count != 2'd0)
            settle_count <= settle_count - 2'd1;
    end

    // TEST DATA OUTPUT
    reg data_out;

    always @(*) begin
        if (select_idcode)
            data_out = idcode_shift[0];
        else if (select_start)
            data_out = start_shift;
        else if (select_status)
            data_out = status_shift[0];
        else if (select_diag)
            data_out = diag_shift[0];
        else
            data_out = bypass_shift;
    end

    always @(negedge tck or negedge trst_n) begin
        if (!trst_n)
            tdo <= 1'b0;
        else if (state == SHIFT_IR)
            tdo <= instruction_shift[0];
        else if (state == SHIFT_DR)
            tdo <= data_out;
        else
            tdo <= 1'b0;
    end

endmodule
