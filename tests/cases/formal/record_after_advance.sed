# the trigger records the frame number after the spectrum's own TLAST has advanced it
s/record_frame <= frame_number;/record_frame <= frame_number + 48'd1;/
