// Bank number of a physical line address.
module vagu_bank_hash (
    input  wire [37:0] line,
    input  wire        hash_mode,
    output wire [2:0]  bank
);

    wire [38:0] line_padded;
    wire [2:0]  folded;

    // XOR FOLD
    assign line_padded = {1'b0, line};

    assign folded = line_padded[2:0]
                  ^ line_padded[5:3]
                  ^ line_padded[8:6]
                  ^ line_padded[11:9]
                  ^ line_padded[14:12]
                  ^ line_padded[17:15]
                  ^ line_padded[20:18]
                  ^ line_padded[23:21]
                  ^ line_padded[26:24]
                  ^ line_padded[29:27]
                  ^ line_padded[32:30]
                  ^ line_padded[35:33]
                  ^ line_padded[38:36];

    // MODE SELECT
    assign bank = hash_mode ? line[2:0] : folded;

endmodule
