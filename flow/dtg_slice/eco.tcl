# engineering changes on the routed slice
# The slice layout is frozen for the reduced outline, so this file holds no edits.
