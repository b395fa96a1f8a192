`timescale 1ps / 1ps
module tb_io;

    reg clock = 1'b0;
    reg reset = 1'b1;
    integer errors = 0;

    always #4000 clock = ~clock;

    // buffers
    reg in_value = 1'b0;
    reg bus_value = 1'b0;
    reg bus_drive = 1'b0;
    reg tristate = 1'b1;
    wire in_out;
    wire out_pad;
    wire bus_in;
    wire bus;

    assign bus = bus_drive ? bus_value : 1'bz;

    IB in_cell (.I(in_value), .O(in_out));
    OB out_cell (.I(in_value), .O(out_pad));
    BB bus_cell (.I(in_value), .T(tristate), .O(bus_in), .B(bus));

    // global buffer
    reg global_enable = 1'b1;
    wire global_out;

    DCCA global_cell (.CLKI(in_value), .CE(global_enable), .CLKO(global_out));

    // double data rate cells
    reg [1:0] send;
    reg [1:0] sent;
    reg line_in = 1'b0;
    wire line;
    wire [1:0] received;

    ODDRX1F send_cell (.SCLK(clock), .RST(reset), .D0(send[0]), .D1(send[1]), .Q(line));
    IDDRX1F receive_cell (.D(line_in), .SCLK(clock), .RST(reset), .Q0(received[0]), .Q1(received[1]));

    integer cycle;

    initial begin
        send = 2'b00;
        #1000;
        for (cycle = 0; cycle < 4; cycle = cycle + 1) begin
            in_value = cycle[0];
            bus_value = cycle[1];
            tristate = cycle[0];
            bus_drive = cycle[0];
            #100;
            if (in_out !== in_value || out_pad !== in_value) begin
                $display("FAIL IB or OB");
                errors = errors + 1;
            end
            if (global_out !== in_value) begin
                $display("FAIL DCCA enabled");
                errors = errors + 1;
            end
            if (tristate && bus_in !== bus_value) begin
                $display("FAIL BB input");
                errors = errors + 1;
            end
            if (!tristate && (bus !== in_value || bus_in !== in_value)) begin
                $display("FAIL BB output");
                errors = errors + 1;
            end
        end

        in_value = 1'b1;
        global_enable = 1'b0;
        #100;
        if (global_out !== 1'b0) begin
            $display("FAIL DCCA disabled");
            errors = errors + 1;
        end

        // output halves
        #20_000;
        @(negedge clock);
        reset = 1'b0;
        #2000;
        for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
            send = $random;
            line_in = send[0];
            @(posedge clock);
            #1;
            if (cycle > 0 && received !== sent) begin
                $display("FAIL IDDRX1F %b, expected %b", received, sent);
                errors = errors + 1;
            end
            #1999;
            line_in = send[1];
            sent = send;
            if (line !== send[0]) begin
                $display("FAIL ODDRX1F first half %b, expected %b", line, send[0]);
                errors = errors + 1;
            end
            #4000;
            if (line !== send[1]) begin
                $display("FAIL ODDRX1F second half %b, expected %b", line, send[1]);
                errors = errors + 1;
            end
        end

        reset = 1'b1;
        #1;
        if (line !== 1'b0 || received !== 2'b00) begin
            $display("FAIL reset");
            errors = errors + 1;
        end

        if (errors == 0)
            $display("PASS tb_io");
        else
            $fatal(1, "tb_io: %0d errors", errors);
        $finish;
    end

endmodule
