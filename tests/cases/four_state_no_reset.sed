# Lane input buffer without its resets
s/if (!rst_n)/if (1'b0)/
