# The patches apply to the tree of this commit (release 1.2 and its records).
4e837ac
