# engineering changes on the routed top
# The reduced outline is a run of its own from this level's setup, so this file holds no edits.
