module carlow_lpm;
endmodule
