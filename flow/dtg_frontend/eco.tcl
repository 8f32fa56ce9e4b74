# engineering changes on the routed front-end
# The front-end layout is frozen for the reduced outline, so this file holds no edits.
