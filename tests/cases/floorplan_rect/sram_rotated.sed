# expect: u_buffer.g_bank.\[1.\].u_sram.u_ram S in the east column, N wanted
/^    - u_buffer.g_bank\\\[1\\\].u_sram.u_ram /s/ N + HALO/ S + HALO/
