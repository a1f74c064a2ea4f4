/^endmodule/d
