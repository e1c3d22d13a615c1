// ============================================================================
// vce_stream.v : coefficient output queue and stream port
// ============================================================================

module vce_stream (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        push_valid,
    input  wire        push_first,
    input  wire        push_last,
    input  wire [63:0] push_data,
    input  wire        coef_ready,
    output reg         coef_valid,
    output reg         coef_first,
    output reg         coef_last,
    output reg  [63:0] coef_data,
    output reg  [2:0]  credit_return,
    output reg         set_closed
);

    // The port register is entry 0 of the queue. Entries 1 to 3 shift into it.
    reg  [65:0] tail1;
    reg  [65:0] tail2;
    reg  [65:0] tail3;
    reg  [2:0]  count;
    reg         dropping;

    wire        pop;
    wire        accept;
    wire [65:0] push_word;
    wire [65:0] head;

    // next state without and with a transfer
    wire [2:0]  hold_count;
    wire [2:0]  hold_count_next;
    wire [65:0] hold_head;
    wire [65:0] hold_tail1;
    wire [65:0] hold_tail2;
    wire [65:0] hold_tail3;
    wire [2:0]  hold_return;
    wire [2:0]  pop_count;
    wire [2:0]  pop_count_next;
    wire [65:0] pop_head;
    wire [65:0] pop_tail1;
    wire [65:0] pop_tail2;
    wire [65:0] pop_tail3;
    wire [2:0]  pop_return;

    // ------------------------------------------------------------------------
    // Queue input
    // ------------------------------------------------------------------------

    // After a cut, words are dropped until the next beat 0.
    assign accept    = push_valid & enable & (~dropping | push_first);
    assign push_word = {push_first, push_last, push_data};
    assign head      = {coef_first, coef_last, coef_data};

    always @(posedge clk) begin
        if (!rst_n)
            dropping <= 1'b0;
        else if (!enable)
            dropping <= 1'b1;
        else if (push_valid && push_first)
            dropping <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------

    // A disabled lane keeps only the beat on the port.
    assign hold_count      = enable ? count : {2'b00, count != 3'd0};
    assign hold_count_next = hold_count + {2'b00, accept};
    assign hold_head       = (accept && hold_count == 3'd0) ? push_word : head;
    assign hold_tail1      = (accept && hold_count == 3'd1) ? push_word : tail1;
    assign hold_tail2      = (accept && hold_count == 3'd2) ? push_word : tail2;
    assign hold_tail3      = (accept && hold_count == 3'd3) ? push_word : tail3;

    assign pop_count       = enable ? count - 3'd1 : 3'd0;
    assign pop_count_next  = pop_count + {2'b00, accept};
    assign pop_head        = (pop_count != 3'd0) ? tail1 : (accept ? push_word : 66'd0);
    assign pop_tail1       = (accept && pop_count == 3'd1) ? push_word : tail2;
    assign pop_tail2       = (accept && pop_count == 3'd2) ? push_word : tail3;
    assign pop_tail3       = (accept && pop_count == 3'd3) ? push_word : tail3;

    // Every word that leaves the queue or is dropped returns its credit.
    assign hold_return     = count + {2'b00, push_valid} - hold_count_next;
    assign pop_return      = count + {2'b00, push_valid} - pop_count_next;

    // ------------------------------------------------------------------------
    // Transfer select
    // ------------------------------------------------------------------------

    // coef_ready has a large input delay. It only selects between the two
    // next states prepared above.
    assign pop = coef_valid & coef_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            count         <= 3'd0;
            coef_valid    <= 1'b0;
            coef_first    <= 1'b0;
            coef_last     <= 1'b0;
            coef_data     <= 64'd0;
            credit_return <= 3'd0;
            set_closed    <= 1'b0;
        end else if (pop) begin
            count                                <= pop_count_next;
            coef_valid                           <= pop_count_next != 3'd0;
            {coef_first, coef_last, coef_data}   <= pop_head;
            credit_return                        <= pop_return;
            set_closed                           <= coef_last;
        end else begin
            count                                <= hold_count_next;
            coef_valid                           <= hold_count_next != 3'd0;
            {coef_first, coef_last, coef_data}   <= hold_head;
            credit_return                        <= hold_return;
            set_closed                           <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            tail1 <= pop_tail1;
            tail2 <= pop_tail2;
            tail3 <= pop_tail3;
        end else begin
            tail1 <= hold_tail1;
            tail2 <= hold_tail2;
            tail3 <= hold_tail3;
        end
    end

endmodule
