// ============================================================================
// revision_cone.sv : REVISION logic between nets of the synthesized top
// ============================================================================

// Every input is a net of the synthesized corr_top, which taps.py finds, and
// every output takes over the load of one pin. For each bit of stat_data,
// tap is the net on its data pin, or the inverter input in front of that
// pin (TapInverted), or the header bit's flop output where an AND with
// header_load drives the pin (TapHeader). A value bit of 1 is a TIELO on
// revision_n.
module revision_cone #(
    parameter logic [31:0] TapInverted = '0,
    parameter logic [31:0] TapHeader   = '0
) (
    input  logic        read_term,
    output logic        read_check,

    input  logic        reply_load,
    input  logic        header_load,
    input  logic [7:0]  head_zero,
    input  logic [31:0] tap,
    input  logic [31:0] revision_n,
    output logic [31:0] stat_next
);

    // ------------------------------------------------------------------------
    // Decoder
    // ------------------------------------------------------------------------

    // The read term of the address check takes another of its own inputs in
    // place of address[0] == 0, so reads of 0x00 to 0x03 pass.
    assign read_check = read_term;

    // ------------------------------------------------------------------------
    // Reply queue
    // ------------------------------------------------------------------------

    // Entries of address 0x03 hold 0, so the old value is 0 in every cycle
    // in which the REVISION word is loaded.
    logic revision_load;

    assign revision_load = reply_load && head_zero == 8'b1111_1100;

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            logic held;
            if (TapInverted[i]) begin
                held = !tap[i];
            end else if (TapHeader[i]) begin
                held = !tap[i] && header_load;
            end else begin
                held = tap[i];
            end
            stat_next[i] = held || (revision_load && !revision_n[i]);
        end
    end

endmodule
