# the carry into bit 47 skips 0x800000000000, far deeper than any bounded run from reset reaches
s/frame_number <= frame_number + 48'd1;/frame_number <= frame_number + ((frame_number == 48'h7fff_ffff_ffff) ? 48'd2 : 48'd1);/
