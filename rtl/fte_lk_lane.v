// stub

module fte_lk_lane;
endmodule
