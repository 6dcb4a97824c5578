module scan_shifter #(
    parameter int CHAINS = 4,
    parameter int PATTERN_BITS = 128
) (
    input  logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  logic [CHAINS-1:0] scan_out
);

    int   length [CHAINS];
    bit   inverts [CHAINS];
    bit   stimulus [CHAINS][$];
    logic response [CHAINS][$];

    // what a failing chain does show
    function automatic string diagnose(int chain);
        int cycles = response[chain].size();
        int unknown = 0;
        for (int cycle = cycles - PATTERN_BITS; cycle < cycles; cycle++) begin
            unknown += $isunknown(response[chain][cycle]);
        end
        if (unknown > 0) begin
            return $sformatf("%0d of the last %0d bits unknown", unknown, PATTERN_BITS);
        end
        for (int shift = 1; shift <= cycles - PATTERN_BITS; shift++) begin
            for (int inverted = 0; inverted < 2; inverted++) begin
                bit fits = 1;
                for (int cycle = cycles - PATTERN_BITS; cycle < cycles && fits; cycle++) begin
                    fits = response[chain][cycle] === (stimulus[chain][cycle - shift] ^ inverted[0]);
                end
                if (fits) begin
                    return $sformatf("shifts like %0d flops, %s", shift, inverted ? "inverting" : "not inverting");
                end
            end
        end
        return "fits no chain length";
    endfunction

    initial begin
        string path;
        int    file;
        int    chain;
        int    flops;
        int    inverting;
        int    longest;
        int    failures;

        // expected chains
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "no chain list: give +chains=FILE");
        end
        foreach (length[index]) begin
            length[index] = 0;
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "cannot read %s", path);
        end
        while ($fscanf(file, "%d %d %d", chain, flops, inverting) == 3) begin
            if (chain < 0 || chain >= CHAINS || flops < 1) begin
                $fatal(1, "bad line in %s: chain %0d of %0d flops", path, chain, flops);
            end
            length[chain] = flops;
            inverts[chain] = inverting != 0;
        end
        $fclose(file);
        longest = 0;
        foreach (length[index]) begin
            if (length[index] == 0) begin
                $fatal(1, "chain %0d is missing from %s", index, path);
            end
            longest = length[index] > longest ? length[index] : longest;
        end

        // shift
        // scan_in changes on the falling edge and scan_out is read just before it
        foreach (stimulus[index]) begin
            repeat (longest + PATTERN_BITS) begin
                stimulus[index].push_back(1'($urandom));
            end
        end
        scan_in = '0;
        for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
            @(negedge clk);
            for (int index = 0; index < CHAINS; index++) begin
                response[index].push_back(scan_out[index]);
                scan_in[index] = stimulus[index][cycle];
            end
        end

        // check
        // a chain of n flops shows each bit n cycles after it entered, inverted when n is odd
        failures = 0;
        for (int index = 0; index < CHAINS; index++) begin
            int wrong;
            wrong = 0;
            for (int cycle = length[index]; cycle < length[index] + PATTERN_BITS; cycle++) begin
                if (response[index][cycle] !== (stimulus[index][cycle - length[index]] ^ inverts[index])) begin
                    wrong++;
                end
            end
            if (wrong > 0) begin
                failures++;
                $error("chain %0d of %0d flops: %0d of %0d bits wrong, %s", index, length[index], wrong,
                       PATTERN_BITS, diagnose(index));
            end else begin
                $display("chain %0d: %0d flops, %s, %0d bits through", index, length[index],
                         inverts[index] ? "inverting" : "not inverting", PATTERN_BITS);
            end
        end
        $display("scan shift: %0d of %0d chains pass", CHAINS - failures, CHAINS);
        $finish;
    end

endmodule
