# Edits of the release 2.1 drain for its lockstep bench: seven words and
# seven credits, and the next chunk group taken in the cycle of the last
# claim of the one before, as in the design
s/^  localparam int OUTPUT_SIZE = 6;$/  localparam int OUTPUT_SIZE = 7;/
s/^  assign group_pop = ~chunk_valid & (group_count != 5'd0);$/  assign group_pop = (~chunk_valid | (claim \&\& beat_index == 6'd63 \&\& rest_mask == 8'd0)) \& (group_count != 5'd0);/
