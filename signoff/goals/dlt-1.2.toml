# Release 1.1's layout, which release 1.2 keeps, has no goals beyond the
# limits.
