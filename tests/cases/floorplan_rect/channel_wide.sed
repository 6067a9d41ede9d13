# expect: two columns with a channel of 14.222 um
/^    - u_buffer.g_bank\\\[[13]\\\].u_sram.u_ram /{
s/FIXED ( 57456 /FIXED ( 57672 /
s/FIXED ( 64692 /FIXED ( 64908 /
}
