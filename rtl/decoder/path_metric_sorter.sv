module path_metric_sorter #(
    parameter int LIST_SIZE = 5
) (
    input  logic                                clk,
    input  logic                                in_reset,
    input  logic                                scan_en,

    input  logic                                start,
    input  logic                                frozen_update,
    input  logic                                compare,
    input  logic                                select,
    input  logic                                final_select,
    input  logic                                promote,
    input  logic [LIST_SIZE-1:0]                promote_path,
    input  logic [LIST_SIZE-1:0][5:0]           leaf_magnitude,
    input  logic [LIST_SIZE-1:0]                leaf_negative,

    output logic [LIST_SIZE-1:0]                active,
    output logic [LIST_SIZE-1:0][LIST_SIZE-1:0] parent,
    output logic [LIST_SIZE-1:0][LIST_SIZE-1:0] operand_parent,
    output logic [LIST_SIZE-1:0]                operand_fanout,
    output logic [LIST_SIZE-1:0]                decided,
    output logic                                fanout,
    output logic                                fanout_information
);

    localparam int CHILDREN = 2 * LIST_SIZE;

    logic [CHILDREN-1:0][11:0]         child_metric;
    logic [CHILDREN-1:0]               child_active;
    logic [CHILDREN-1:0][11:0]         held_metric;
    logic [CHILDREN-1:0]               held_active;
    logic [CHILDREN-1:0][CHILDREN-1:0] not_after;
    logic [CHILDREN-1:0][CHILDREN-1:0] held_not_after;
    logic [CHILDREN-1:0][3:0]          rank;
    logic [CHILDREN-1:0]               kept;
    logic [LIST_SIZE-1:0][CHILDREN-1:0] slot_child;
    logic [LIST_SIZE-1:0][LIST_SIZE-1:0] parent_next;
    logic [LIST_SIZE-1:0]              decided_next;
    logic [LIST_SIZE-1:0]              active_next;
    logic [LIST_SIZE-1:0][11:0]        selected_metric;
    logic [LIST_SIZE-1:0][11:0]        frozen_metric;
    logic                              compare_clk;
    logic                              metric_clk;
    logic                              select_clk;
    logic                              final_held;
    logic [LIST_SIZE-1:0][11:0]        metric;

    function automatic logic [11:0] saturated_sum(input logic [11:0] base, input logic [5:0] cost);
        logic [12:0] sum;
        sum = {1'b0, base} + {7'd0, cost};
        return sum[12] ? 12'hFFF : sum[11:0];
    endfunction

    // children 2q and 2q+1 of path q, and all pairwise comparisons
    for (genvar child = 0; child < CHILDREN; child++) begin : g_child
        logic cost_applies;

        assign cost_applies = !final_select && ((child % 2 == 1) != leaf_negative[child / 2]);
        assign child_metric[child] = saturated_sum(metric[child / 2], cost_applies ? leaf_magnitude[child / 2] : 6'd0);
        assign child_active[child] = active[child / 2] && !(final_select && (child % 2 == 1));
    end

    always_comb begin
        not_after = '0;
        for (int first = 0; first < CHILDREN; first++) begin
            for (int second = first + 1; second < CHILDREN; second++) begin
                not_after[first][second] = child_metric[first] <= child_metric[second];
            end
        end
    end

    clock_gate u_compare_gate (
        .clk       (clk),
        .enable    (compare),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (compare_clk)
    );

    always_ff @(posedge compare_clk) begin
        held_metric <= child_metric;
        held_active <= child_active;
        held_not_after <= not_after;
        final_held <= final_select;
    end

    // rank: active children ahead by metric, ties to the lower index
    always_comb begin
        for (int child = 0; child < CHILDREN; child++) begin
            rank[child] = 4'd0;
            for (int other = 0; other < CHILDREN; other++) begin
                if (other < child) begin
                    rank[child] = rank[child] + {3'd0, held_active[other] && held_not_after[other][child]};
                end else if (other > child) begin
                    rank[child] = rank[child] + {3'd0, held_active[other] && !held_not_after[child][other]};
                end
            end
            kept[child] = held_active[child] && (rank[child] < 4'(LIST_SIZE));
        end
        for (int slot = 0; slot < LIST_SIZE; slot++) begin
            for (int child = 0; child < CHILDREN; child++) begin
                slot_child[slot][child] = kept[child] && (rank[child] == 4'(slot));
            end
        end
    end

    always_comb begin
        for (int slot = 0; slot < LIST_SIZE; slot++) begin
            for (int path = 0; path < LIST_SIZE; path++) begin
                parent_next[slot][path] = slot_child[slot][2 * path] || slot_child[slot][2 * path + 1];
            end
            decided_next[slot] = 1'b0;
            active_next[slot] = 1'b0;
            selected_metric[slot] = 12'd0;
            for (int child = 0; child < CHILDREN; child++) begin
                if (child % 2 == 1) begin
                    decided_next[slot] = decided_next[slot] || slot_child[slot][child];
                end
                active_next[slot] = active_next[slot] || slot_child[slot][child];
                selected_metric[slot] = selected_metric[slot] | ({12{slot_child[slot][child]}} & held_metric[child]);
            end
        end
    end

    // frozen bit: decided 0, cost |l| when l < 0
    for (genvar path = 0; path < LIST_SIZE; path++) begin : g_frozen
        assign frozen_metric[path] = saturated_sum(metric[path], leaf_negative[path] ? leaf_magnitude[path] : 6'd0);
    end

    clock_gate u_metric_gate (
        .clk       (clk),
        .enable    (start || frozen_update || select),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (metric_clk)
    );

    always_ff @(posedge metric_clk) begin
        if (start) begin
            active <= LIST_SIZE'(1);
            metric <= '0;
        end else if (select) begin
            active <= active_next;
            metric <= selected_metric;
        end else begin
            for (int path = 0; path < LIST_SIZE; path++) begin
                if (active[path]) begin
                    metric[path] <= frozen_metric[path];
                end
            end
        end
    end

    // the select is registered here before it fans out to every path
    clock_gate u_select_gate (
        .clk       (clk),
        .enable    (select || promote),
        .in_reset  (in_reset),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    // a promotion copies the winning path into every slot for the result
    always_ff @(posedge select_clk) begin
        for (int slot = 0; slot < LIST_SIZE; slot++) begin
            parent[slot] <= select ? parent_next[slot] : promote_path;
        end
        decided <= decided_next;
    end

    // a copy for the operands of the next slot, which are timed in the same cycle: it names the
    // slot itself outside that cycle, so the operands need no choice between own and parent values
    always_ff @(posedge clk) begin
        for (int slot = 0; slot < LIST_SIZE; slot++) begin
            if (select) begin
                operand_parent[slot] <= parent_next[slot];
            end else if (promote) begin
                operand_parent[slot] <= promote_path;
            end else begin
                operand_parent[slot] <= LIST_SIZE'(1) << slot;
            end
            operand_fanout[slot] <= select || promote;
        end
    end

    always_ff @(posedge clk) begin
        if (in_reset) begin
            fanout <= 1'b0;
            fanout_information <= 1'b0;
        end else begin
            fanout <= select || promote;
            fanout_information <= select && !final_held;
        end
    end

endmodule
