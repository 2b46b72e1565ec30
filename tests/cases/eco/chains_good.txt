chain 0 scan_in[0] scan_out[0] 100
flop 0 a clk 0
end
chain 1 scan_in[1] scan_out[1] 105
end
