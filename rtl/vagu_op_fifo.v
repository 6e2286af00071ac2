// Operation FIFO of one lane, eight entries, with a bypass when empty.
module vagu_op_fifo (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [2:0]  lane_id,
    input  wire        seq_valid,
    input  wire [47:0] seq_base,
    input  wire [47:0] seq_stride,
    input  wire [12:0] seq_length,
    input  wire [1:0]  seq_size,
    input  wire        seq_indexed,
    input  wire [1:0]  seq_scale,
    output reg         seq_credit,
    output wire        head_valid,
    output wire [47:0] head_base,
    output wire [47:0] head_stride,
    output wire [8:0]  head_last_index,
    output wire        head_single,
    output wire [1:0]  head_size,
    output wire        head_indexed,
    output wire [1:0]  head_scale,
    input  wire        pop
);

    localparam ENTRY_WIDTH = 111;
    localparam DEPTH = 8;

    // INPUT REGISTER
    wire        input_clock;
    reg         input_valid;
    reg  [47:0] input_base;
    reg  [47:0] input_stride;
    reg  [12:0] input_length;
    reg  [1:0]  input_size;
    reg         input_indexed;
    reg  [1:0]  input_scale;

    vagu_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (seq_valid),
        .test_enable (scan_en),
        .gclk        (input_clock)
    );

    always @(posedge input_clock) begin
        input_base    <= seq_base;
        input_stride  <= seq_stride;
        input_length  <= seq_length;
        input_size    <= seq_size;
        input_indexed <= seq_indexed;
        input_scale   <= seq_scale;
    end

    always @(posedge clk) begin
        if (rst)
            input_valid <= 1'b0;
        else
            input_valid <= seq_valid;
    end

    // OWN ELEMENT COUNT
    // The lane's last own element is 8 * last_index + lane_id. A length of 4096 wraps to index 511.
    wire                   short_tail;
    wire                   input_nonzero;
    wire [8:0]             input_last_index;
    wire                   input_single;
    wire [ENTRY_WIDTH-1:0] input_entry;

    assign short_tail       = (input_length[2:0] <= lane_id);
    assign input_nonzero    = (input_length[12:3] != 10'd0) | ~short_tail;
    assign input_last_index = input_length[11:3] - {8'd0, short_tail};
    assign input_single     = (input_last_index == 9'd0);
    assign input_entry      = {input_single, input_scale, input_indexed, input_size, input_last_index, input_stride, input_base};

    // POINTERS
    // Pointers are one-hot, and the head select is a register of its own, because each select
    // bit steers a whole entry into the multiplier in the next stage.
    reg  [DEPTH-1:0] write_select;
    reg  [DEPTH-1:0] read_select;
    reg  [DEPTH-1:0] head_select;
    reg  [3:0]       count;
    reg              empty;
    wire [3:0]       count_arrived;
    wire [3:0]       count_next;
    wire [DEPTH-1:0] read_select_next;
    wire             arriving;
    wire             write;
    wire             drop;

    assign arriving         = input_valid & input_nonzero;
    assign write            = arriving & ~(empty & pop);
    assign drop             = input_valid & ~input_nonzero;
    assign count_arrived    = count + {3'd0, arriving};
    assign count_next       = pop ? count_arrived - 4'd1 : count_arrived;
    assign read_select_next = (pop & ~empty) ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;

    // An operation that arrives at an empty FIFO and leaves at once is never written.
    always @(posedge clk) begin
        if (rst) begin
            write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
            read_select  <= {{(DEPTH-1){1'b0}}, 1'b1};
            head_select  <= {DEPTH{1'b0}};
            count        <= 4'd0;
            empty        <= 1'b1;
        end else begin
            if (write)
                write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
            read_select <= read_select_next;
            head_select <= (count_next == 4'd0) ? {DEPTH{1'b0}} : read_select_next;
            count       <= count_next;
            empty       <= (count_next == 4'd0);
        end
    end

    // STORAGE
    wire [DEPTH*ENTRY_WIDTH-1:0] storage;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : entry
            wire                   entry_clock;
            reg [ENTRY_WIDTH-1:0] value;

            vagu_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (write & write_select[index]),
                .test_enable (scan_en),
                .gclk        (entry_clock)
            );

            always @(posedge entry_clock) begin
                value <= input_entry;
            end

            assign storage[index*ENTRY_WIDTH +: ENTRY_WIDTH] = value;
        end
    endgenerate

    // HEAD
    // An operation that arrives at an empty FIFO starts from the input register in the same cycle.
    reg  [ENTRY_WIDTH-1:0] head_entry;
    integer                select_index;

    always @(*) begin
        head_entry = {ENTRY_WIDTH{empty}} & input_entry;
        for (select_index = 0; select_index < DEPTH; select_index = select_index + 1)
            head_entry = head_entry | ({ENTRY_WIDTH{head_select[select_index]}} & storage[select_index*ENTRY_WIDTH +: ENTRY_WIDTH]);
    end

    assign head_valid      = ~empty | arriving;
    assign head_base       = head_entry[47:0];
    assign head_stride     = head_entry[95:48];
    assign head_last_index = head_entry[104:96];
    assign head_size       = head_entry[106:105];
    assign head_indexed    = head_entry[107];
    assign head_scale      = head_entry[109:108];
    assign head_single     = head_entry[110];

    // CREDIT RETURN
    // A drop and a pop can fall in one cycle, so credits wait in a small counter and leave one a cycle.
    reg  [3:0] credits_waiting;
    reg        credits_none;
    wire [3:0] credits_more;
    wire [3:0] credits_fewer;

    assign credits_more  = credits_waiting + 4'd1;
    assign credits_fewer = credits_waiting - 4'd1;

    always @(posedge clk) begin
        if (rst) begin
            credits_waiting <= 4'd0;
            credits_none    <= 1'b1;
            seq_credit      <= 1'b0;
        end else begin
            seq_credit <= pop | drop | ~credits_none;
            if (credits_none) begin
                credits_waiting <= {3'd0, pop & drop};
                credits_none    <= ~(pop & drop);
            end else if (pop & drop) begin
                credits_waiting <= credits_more;
                credits_none    <= 1'b0;
            end else if (~pop & ~drop) begin
                credits_waiting <= credits_fewer;
                credits_none    <= (credits_waiting == 4'd1);
            end
        end
    end

endmodule
