# The scan pins stand below the luma block, beside only the southern bands, so each chain takes the
# core flops nearest its pins as its ends.
set chain_end_source nearest
