// ============================================================================
// vce_coef_bank.v : double-buffered coefficient sets and stream reads
// ============================================================================

module vce_coef_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [3:0]  enable,
    input  wire        write_valid,
    input  wire [1:0]  write_lane,
    input  wire [4:0]  write_beat,
    input  wire [63:0] write_data,
    input  wire [3:0]  set_complete,
    output reg  [3:0]  set_waiting,
    input  wire [11:0] credit_return,
    output reg  [3:0]  push_valid,
    output reg         push_first,
    output reg         push_last,
    output reg  [63:0] push_data
);

    // lane state
    reg  [3:0]  live;
    reg  [3:0]  sending;
    reg  [4:0]  read_beat [0:3];
    reg  [2:0]  credits [0:3];
    reg  [1:0]  round_robin;

    // arbitration
    wire        write_bank;
    reg  [3:0]  eligible;
    reg  [3:0]  grant;
    reg  [1:0]  read_lane;
    reg  [1:0]  offset;
    reg  [1:0]  candidate;
    wire        read_any;
    wire        read_bank;
    wire [4:0]  grant_beat;

    // bank inputs
    reg  [1:0]  bank_enable;
    reg  [1:0]  bank_write;
    reg  [6:0]  bank_address [0:1];
    reg  [63:0] bank_write_data;
    wire [63:0] bank_read_data [0:1];

    // read tags
    reg         tag1_valid;
    reg  [1:0]  tag1_lane;
    reg         tag1_bank;
    reg         tag1_first;
    reg         tag1_last;
    reg         tag2_valid;
    reg  [1:0]  tag2_lane;
    reg         tag2_bank;
    reg         tag2_first;
    reg         tag2_last;

    integer lane;

    // ------------------------------------------------------------------------
    // Read arbitration
    // ------------------------------------------------------------------------

    // A write goes first. A lane whose live bank takes it waits a cycle.
    assign write_bank = ~live[write_lane];

    always @(*) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
            eligible[lane] = enable[lane]
                           & sending[lane]
                           & (credits[lane] != 3'd0)
                           & ~(write_valid & (live[lane] == write_bank));
        end
    end

    // round robin from the lane after the last grant
    always @(*) begin
        grant     = 4'd0;
        read_lane = 2'd0;
        candidate = 2'd0;
        for (lane = 3; lane >= 0; lane = lane - 1) begin
            offset    = lane[1:0];
            candidate = round_robin + offset + 2'd1;
            if (eligible[candidate]) begin
                grant     = 4'd0;
                grant[candidate] = 1'b1;
                read_lane = candidate;
            end
        end
    end

    assign read_any   = |grant;
    assign read_bank  = live[read_lane];
    assign grant_beat = read_beat[read_lane];

    // ------------------------------------------------------------------------
    // Lane sets
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            live        <= 4'd0;
            set_waiting <= 4'd0;
            sending     <= 4'd0;
            round_robin <= 2'd3;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                read_beat[lane] <= 5'd0;
                credits[lane]   <= 3'd4;
            end
        end else begin
            if (read_any)
                round_robin <= read_lane;
            for (lane = 0; lane < 4; lane = lane + 1) begin
                credits[lane] <= credits[lane] - {2'b00, grant[lane]} + credit_return[3*lane +: 3];
                if (!enable[lane]) begin
                    set_waiting[lane] <= 1'b0;
                    sending[lane]     <= 1'b0;
                end else if (set_waiting[lane] && !sending[lane]) begin
                    live[lane]        <= ~live[lane];
                    set_waiting[lane] <= 1'b0;
                    sending[lane]     <= 1'b1;
                    read_beat[lane]   <= 5'd0;
                end else begin
                    if (set_complete[lane])
                        set_waiting[lane] <= 1'b1;
                    if (grant[lane]) begin
                        read_beat[lane] <= read_beat[lane] + 5'd1;
                        if (read_beat[lane] == 5'd31)
                            sending[lane] <= 1'b0;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bank inputs
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            bank_enable <= 2'b00;
            bank_write  <= 2'b00;
        end else begin
            bank_enable[0] <= (write_valid & ~write_bank) | (read_any & ~read_bank);
            bank_enable[1] <= (write_valid &  write_bank) | (read_any &  read_bank);
            bank_write[0]  <= write_valid & ~write_bank;
            bank_write[1]  <= write_valid &  write_bank;
        end
    end

    always @(posedge clk) begin
        if (write_valid && !write_bank)
            bank_address[0] <= {write_lane, write_beat};
        else
            bank_address[0] <= {read_lane, grant_beat};

        if (write_valid && write_bank)
            bank_address[1] <= {write_lane, write_beat};
        else
            bank_address[1] <= {read_lane, grant_beat};

        if (write_valid)
            bank_write_data <= write_data;
    end

    vce_sram_128x64 u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (bank_write[0]),
        .address    (bank_address[0]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[0])
    );

    vce_sram_128x64 u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (bank_write[1]),
        .address    (bank_address[1]),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[1])
    );

    // ------------------------------------------------------------------------
    // Read data to the streams
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
            push_valid <= 4'd0;
        end else begin
            tag1_valid <= read_any;
            tag2_valid <= tag1_valid;
            for (lane = 0; lane < 4; lane = lane + 1)
                push_valid[lane] <= tag2_valid & (tag2_lane == lane[1:0]);
        end
    end

    always @(posedge clk) begin
        tag1_lane  <= read_lane;
        tag1_bank  <= read_bank;
        tag1_first <= grant_beat == 5'd0;
        tag1_last  <= grant_beat == 5'd31;
        tag2_lane  <= tag1_lane;
        tag2_bank  <= tag1_bank;
        tag2_first <= tag1_first;
        tag2_last  <= tag1_last;
        push_first <= tag2_first;
        push_last  <= tag2_last;
        push_data  <= bank_read_data[tag2_bank];
    end

endmodule
