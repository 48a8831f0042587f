// Clears every SRAM model at time 0 when the run is given +sram_zero
module sram_preset_128x64;
  initial begin
    if ($test$plusargs("sram_zero")) begin
      for (int word = 0; word < 128; word++) begin
        fakeregfile_128x64.memory[word] = '0;
      end
    end
  end
endmodule

module sram_preset_64x64;
  initial begin
    if ($test$plusargs("sram_zero")) begin
      for (int word = 0; word < 64; word++) begin
        fakeregfile_64x64.memory[word] = '0;
      end
    end
  end
endmodule

bind fakeregfile_128x64 sram_preset_128x64 u_preset ();
bind fakeregfile_64x64 sram_preset_64x64 u_preset ();
