# Last buffer of chain 97 drives scan_out[98] instead
s/^    \.Y(scan_out\[97\]));/    .Y(scan_out[98]));/
