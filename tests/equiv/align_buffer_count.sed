# ============================================================================
# align_buffer_count.sed  Seek count of 2,048 words in the release form
# ============================================================================

# The count after a seek reads 2,048 where the pointers are equal, as the
# current buffer counts it. Applied to release 1.2's form only.
s/word_count   <= {1'b0, write_pointer_next - seek_address_q};/word_count   <= {write_pointer_next == seek_address_q, write_pointer_next - seek_address_q};/
