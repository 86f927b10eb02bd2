// stub

module fte_popcount;
endmodule
