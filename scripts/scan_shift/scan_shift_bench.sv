// Scan shift bench: a random pattern through every chain at once, checked at each scan output
`timescale 1ns / 1ps

module scan_shift_bench;

    localparam CHAINS = 9;
    localparam PATTERN = 256;
    localparam MAX_CYCLES = 16384;

    // fab_clk runs at its own period, so a chain that mixes the clocks loses bits
    localparam real CORE_PERIOD = 5.0;
    localparam real FAB_PERIOD = 7.0;

    reg core_clk = 1'b0;
    reg fab_clk = 1'b0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;

    shift_design level (
        .core_clk(core_clk),
        .fab_clk (fab_clk),
        .scan_en (1'b1),
        .scan_in (scan_in),
        .scan_out(scan_out)
    );

    // chain table: chain, length, inversion, clock
    integer used [0:CHAINS-1];
    integer length [0:CHAINS-1];
    integer invert [0:CHAINS-1];
    integer domain [0:CHAINS-1];
    integer cycles [0:1];
    bit in_bits [0:CHAINS-1][0:MAX_CYCLES-1];
    bit out_bits [0:CHAINS-1][0:MAX_CYCLES-1];
    integer done = 0;

    initial begin : read_table
        string file_name;
        string clock_port;
        integer file;
        integer k;
        integer chain_length;
        integer chain_invert;

        for (k = 0; k < CHAINS; k = k + 1) begin
            used[k] = 0;
        end
        cycles[0] = 0;
        cycles[1] = 0;
        if (!$value$plusargs("chains=%s", file_name)) begin
            $display("SCAN SHIFT FAIL: no +chains=FILE");
            $finish;
        end
        file = $fopen(file_name, "r");
        if (file == 0) begin
            $display("SCAN SHIFT FAIL: cannot open %s", file_name);
            $finish;
        end
        while ($fscanf(file, "%d %d %d %s\n", k, chain_length, chain_invert, clock_port) == 4) begin
            used[k] = 1;
            length[k] = chain_length;
            invert[k] = chain_invert;
            domain[k] = (clock_port == "fab_clk") ? 1 : 0;
            if (chain_length + PATTERN > cycles[domain[k]]) begin
                cycles[domain[k]] = chain_length + PATTERN;
            end
        end
        $fclose(file);
        if (cycles[0] > MAX_CYCLES || cycles[1] > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: a chain is longer than the bench's %0d cycles", MAX_CYCLES - PATTERN);
            $finish;
        end
    end

    // Each clock shifts its own chains. A new bit goes in after the falling edge, and the scan
    // outputs are sampled a quarter period later, before the rising edge.
    task automatic shift(input integer clock, input real period);
        integer cycle;
        integer k;
        bit value;

        for (cycle = 0; cycle < cycles[clock]; cycle = cycle + 1) begin
            for (k = 0; k < CHAINS; k = k + 1) begin
                if (used[k] != 0 && domain[k] == clock) begin
                    value = $urandom() % 2;
                    scan_in[k] = value;
                    in_bits[k][cycle] = value;
                end
            end
            #(period / 4);
            for (k = 0; k < CHAINS; k = k + 1) begin
                if (used[k] != 0 && domain[k] == clock) begin
                    out_bits[k][cycle] = scan_out[k];
                end
            end
            #(period / 4);
            if (clock == 0) begin
                core_clk = 1'b1;
            end
            else begin
                fab_clk = 1'b1;
            end
            #(period / 2);
            if (clock == 0) begin
                core_clk = 1'b0;
            end
            else begin
                fab_clk = 1'b0;
            end
        end
        done = done + 1;
    endtask

    initial begin
        #1;
        shift(0, CORE_PERIOD);
    end

    initial begin
        #1;
        shift(1, FAB_PERIOD);
    end

    function automatic string polarity_name(input integer polarity);
        if (polarity != 0) begin
            return "inverted";
        end
        return "not inverted";
    endfunction

    function automatic string clock_name(input integer clock);
        if (clock != 0) begin
            return "fab_clk";
        end
        return "core_clk";
    endfunction

    // A bit that enters before rising edge c leaves before rising edge c + length.
    function automatic integer mismatches(input integer k, input integer delay, input integer polarity);
        integer cycle;
        integer count;

        count = 0;
        for (cycle = 0; cycle < PATTERN; cycle = cycle + 1) begin
            if (out_bits[k][cycle + delay] != (in_bits[k][cycle] ^ polarity[0])) begin
                count = count + 1;
            end
        end
        return count;
    endfunction

    initial begin : check
        integer k;
        integer errors;
        integer failed;
        integer delay;
        integer polarity;
        integer seen;

        wait (done == 2);
        failed = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            if (used[k] != 0) begin
                errors = mismatches(k, length[k], invert[k]);
                if (errors == 0) begin
                    $display("chain %0d: length %0d, %s, %s, PASS", k, length[k], polarity_name(invert[k]),
                             clock_name(domain[k]));
                end
                else begin
                    failed = failed + 1;

                    // where the pattern did come out, if anywhere
                    seen = -1;
                    for (delay = 0; delay + PATTERN <= cycles[domain[k]] && seen < 0; delay = delay + 1) begin
                        for (polarity = 0; polarity < 2 && seen < 0; polarity = polarity + 1) begin
                            if (mismatches(k, delay, polarity) == 0) begin
                                seen = 2 * delay + polarity;
                            end
                        end
                    end
                    if (seen >= 0) begin
                        $display("chain %0d: length %0d, FAIL %0d of %0d bits wrong; the pattern comes out after %0d cycles, %s",
                                 k, length[k], errors, PATTERN, seen / 2, polarity_name(seen % 2));
                    end
                    else begin
                        $display("chain %0d: length %0d, FAIL %0d of %0d bits wrong; the pattern never comes out",
                                 k, length[k], errors, PATTERN);
                    end
                end
            end
        end
        if (failed == 0) begin
            $display("SCAN SHIFT PASS");
        end
        else begin
            $display("SCAN SHIFT FAIL: %0d chains fail", failed);
        end
        $finish;
    end

endmodule
