module slot_index_checker #(
    parameter int    LIST_SIZE = 5,
    parameter int    SLOT_BITS = 3,
    parameter int    ROWS = 1,
    parameter int    COLUMNS = 1,
    parameter string SIGNAL = "slot"
) (
    input logic                                        clk,
    input logic                                        in_reset,
    input logic [ROWS-1:0][COLUMNS-1:0][SLOT_BITS-1:0] index,
    input logic [ROWS-1:0][COLUMNS-1:0]                used
);

    string instance_name;

    initial begin
        instance_name = $sformatf("%m");
    end

    always @(posedge clk) begin
        if (!in_reset) begin
            for (int row = 0; row < ROWS; row++) begin
                for (int column = 0; column < COLUMNS; column++) begin
                    if (used[row][column] && (int'(index[row][column]) >= LIST_SIZE)) begin
                        if (ROWS * COLUMNS == 1) begin
                            $error("%s: %s = %0d at %t, past the last of %0d entries", instance_name, SIGNAL,
                                   index[row][column], $realtime, LIST_SIZE);
                        end else begin
                            $error("%s: %s[%0d][%0d] = %0d at %t, past the last of %0d entries", instance_name,
                                   SIGNAL, row, column, index[row][column], $realtime, LIST_SIZE);
                        end
                    end
                end
            end
        end
    end

endmodule

// a holder reaches the partial sums only through its register's term enable, and a stage pointer
// only through the read of its stage, so each is checked while that enable is on
bind survivor_control slot_index_checker #(
    .LIST_SIZE (LIST_SIZE),
    .SLOT_BITS (SLOT_BITS),
    .ROWS      (LIST_SIZE),
    .COLUMNS   (4),
    .SIGNAL    ("holder")
) u_holder_check (
    .clk      (clk),
    .in_reset (in_reset),
    .index    (holder),
    .used     ({LIST_SIZE{execute_terms[6:3]}})
);

bind survivor_control slot_index_checker #(
    .LIST_SIZE (LIST_SIZE),
    .SLOT_BITS (SLOT_BITS),
    .ROWS      (LIST_SIZE),
    .COLUMNS   (6),
    .SIGNAL    ("pointer")
) u_pointer_check (
    .clk      (clk),
    .in_reset (in_reset),
    .index    (pointer),
    .used     ({LIST_SIZE{read_stage}})
);

// the scanned slot's flags, parity and promotion are read only in the scan state
bind result_builder slot_index_checker #(
    .LIST_SIZE (LIST_SIZE),
    .SLOT_BITS (SLOT_BITS),
    .SIGNAL    ("slot")
) u_slot_check (
    .clk      (clk),
    .in_reset (in_reset),
    .index    (slot),
    .used     (state == STATE_SCAN)
);
