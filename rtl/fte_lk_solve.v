// stub

module fte_lk_solve;
endmodule
