// ============================================================================
// macros_only.v  Netlist of the memories alone, without logic
// ============================================================================

module rsse();
  fakeram7_64x256 \u_traceback.g_slot[3].u_slot.u_bank.u_macro  (
  );
  fakeram7_64x256 \u_traceback.g_slot[2].u_slot.u_bank.u_macro  (
  );
  fakeram7_64x256 \u_traceback.g_slot[1].u_slot.u_bank.u_macro  (
  );
  fakeram7_64x256 \u_traceback.g_slot[0].u_slot.u_bank.u_macro  (
  );
  fakeram_256x64 \u_blockbuf.g_buf[4].u_buffer.u_macro  (
  );
  fakeram_256x64 \u_blockbuf.g_buf[3].u_buffer.u_macro  (
  );
  fakeram_256x64 \u_blockbuf.g_buf[2].u_buffer.u_macro  (
  );
  fakeram_256x64 \u_blockbuf.g_buf[1].u_buffer.u_macro  (
  );
  fakeram_256x64 \u_blockbuf.g_buf[0].u_buffer.u_macro  (
  );
  fakeregfile_128x64 \u_ifft.g_stage[8].u_stage.g_ram.u_delay.g_words_128.u_rf.u_macro  (
  );
  fakeregfile_64x64 \u_ifft.g_stage[7].u_stage.g_ram.u_delay.g_words_64.u_rf.u_macro  (
  );
  fakeram_256x64 \u_prefilter.g_bank[1].u_bank.u_macro  (
  );
  fakeram_256x64 \u_prefilter.g_bank[0].u_bank.u_macro  (
  );
  fakeram_256x64 \u_prefilter.u_capture.u_macro  (
  );
  fakeregfile_64x64 \u_fft.g_stage[1].u_stage.g_ram.u_delay.g_words_64.u_rf.u_macro  (
  );
  fakeregfile_128x64 \u_fft.g_stage[0].u_stage.g_ram.u_delay.g_words_128.u_rf.u_macro  (
  );
endmodule
