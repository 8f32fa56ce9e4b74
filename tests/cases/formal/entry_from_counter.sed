# the log entry register takes the running frame number in place of the record of the triggering spectrum
s/trig_frame <= record_frame;/trig_frame <= frame_number;/
