module information_set (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        search_start,
    input  logic [1:0]  length_code,
    input  logic [8:0]  payload_crc_length,
    input  logic [8:0]  punctured_count,
    input  logic [9:0]  shortened_start,
    input  logic [8:0]  low_limit,
    output logic        search_busy,

    input  logic        query_valid,
    input  logic [5:0]  query_row,
    output logic [7:0]  information
);

    typedef enum logic [2:0] {
        IDLE,
        SCAN,
        DRAIN,
        CHOOSE,
        NARROW
    } state_t;

    state_t           state;
    logic [1:0]       pass;
    logic [5:0]       scan_row;
    logic [5:0]       last_row;
    logic [1:0]       drain_count;

    logic [5:0]       row;
    logic             row_counted;
    logic             ranked_counted;
    logic             eligible_counted;
    logic [71:0]      rom_ranks;
    logic [5:0]       row_next;
    logic [6:0]       first_run_next;
    logic [6:0]       second_run_next;
    logic [6:0]       first_run;
    logic [6:0]       second_run;
    logic [7:0]       frozen_next;
    logic [7:0][8:0]  ranks;
    logic [7:0]       frozen;
    logic             ranked_gated_clk;

    logic [8:0]       threshold;
    logic [9:0]       need;
    logic [7:0][9:0]  at_least;
    logic [7:0]       eligible_next;
    logic [7:0][2:0]  digit_next;
    logic [7:0]       eligible;
    logic [7:0][2:0]  digit;
    logic [7:0][3:0]  increment;
    logic [2:0]       chosen;
    logic [2:0]       chosen_digit;
    logic [9:0]       chosen_need;

    assign last_row = (6'd16 << length_code) - 6'd1;

    // pass control: three passes of three rank bits each, most significant first
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (search_start) begin
                        state <= SCAN;
                    end
                end
                SCAN: begin
                    if (scan_row == last_row) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (drain_count == 2'd2) begin
                        state <= CHOOSE;
                    end
                end
                CHOOSE: begin
                    state <= NARROW;
                end
                NARROW: begin
                    state <= pass == 2'd2 ? IDLE : SCAN;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        case (state)
            IDLE: begin
                if (search_start) begin
                    pass <= '0;
                    scan_row <= '0;
                    drain_count <= '0;
                    threshold <= '0;
                    need <= {1'b0, payload_crc_length};
                end
            end
            SCAN: begin
                scan_row <= scan_row + 6'd1;
            end
            DRAIN: begin
                drain_count <= drain_count + 2'd1;
            end
            CHOOSE: begin
                chosen_digit <= chosen;
            end
            NARROW: begin
                pass <= pass + 2'd1;
                scan_row <= '0;
                drain_count <= '0;
                threshold <= {threshold[5:0], chosen_digit};
                need <= chosen_need;
            end
            default: begin
            end
        endcase
    end

    assign search_busy = state != IDLE;

    // rows of eight positions: ranks and frozen positions, registered
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_counted <= 1'b0;
            ranked_counted <= 1'b0;
            eligible_counted <= 1'b0;
        end else begin
            row_counted <= state == SCAN;
            ranked_counted <= row_counted;
            eligible_counted <= ranked_counted;
        end
    end

    assign row_next = state == SCAN ? scan_row : query_row;

    subblock_position u_position (
        .row           (row_next),
        .length_code   (length_code),
        .first_run     (first_run_next),
        .second_run    (second_run_next)
    );

    always_ff @(posedge clk) begin
        if (state == SCAN || query_valid) begin
            row <= row_next;
            first_run <= first_run_next;
            second_run <= second_run_next;
        end
    end

    reliability_rom u_rom (
        .row   (row),
        .ranks (rom_ranks)
    );

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            logic [8:0] source;
            logic [8:0] position;
            source = {i < 4 ? first_run : second_run, 2'(i % 4)};
            position = {row, 3'(i)};
            frozen_next[i] = source < punctured_count || {1'b0, source} >= shortened_start
                || position < low_limit;
        end
    end

    clock_gate u_gate (
        .clk       (clk),
        .enable    (row_counted || state == IDLE),
        .in_reset  (~rst_n),
        .scan_en   (scan_en),
        .gated_clk (ranked_gated_clk)
    );

    always_ff @(posedge ranked_gated_clk) begin
        ranks <= rom_ranks;
        frozen <= frozen_next;
    end

    // eligible positions and their digits
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            case (pass)
                2'd0: begin
                    eligible_next[i] = !frozen[i];
                    digit_next[i] = ranks[i][8:6];
                end
                2'd1: begin
                    eligible_next[i] = !frozen[i] && ranks[i][8:6] == threshold[2:0];
                    digit_next[i] = ranks[i][5:3];
                end
                default: begin
                    eligible_next[i] = !frozen[i] && ranks[i][8:3] == threshold[5:0];
                    digit_next[i] = ranks[i][2:0];
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        eligible <= eligible_next;
        digit <= digit_next;
    end

    // counts at or above each digit value
    always_comb begin
        for (int d = 0; d < 8; d++) begin
            increment[d] = '0;
            for (int i = 0; i < 8; i++) begin
                increment[d] = increment[d] + 4'(eligible[i] && digit[i] >= 3'(d));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (state == IDLE || state == NARROW) begin
            at_least <= '0;
        end else if (eligible_counted) begin
            for (int d = 0; d < 8; d++) begin
                at_least[d] <= at_least[d] + {6'b0, increment[d]};
            end
        end
    end

    // Highest digit at or above which the positions still needed are found. The positions above
    // it are then no longer needed.
    always_comb begin
        chosen = '0;
        for (int d = 0; d < 8; d++) begin
            if (at_least[d] >= need) begin
                chosen = 3'(d);
            end
        end
    end

    assign chosen_need = chosen_digit == 3'd7 ? need : need - at_least[chosen_digit + 3'd1];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            information[i] = !frozen[i] && ranks[i] >= threshold;
        end
    end

endmodule
