# Clock tree options

# Bound skew at the 30 ps that sign-off allows registers on port paths, because laypnr's tree builder otherwise spends skew on timing
set tree_options {-max_skew 30}
