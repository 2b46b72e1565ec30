chain 0 scan_in[0] scan_out[0] 100
end
chain 1 scan_in[1] scan_out[1] 125
end
