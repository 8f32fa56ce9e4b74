# frame 3 advances to 5, so frame number 4 is skipped
s/frame_number <= frame_number + 48'd1;/frame_number <= frame_number + ((frame_number == 48'd3) ? 48'd2 : 48'd1);/
