49fda3eb
ab644bdd
6e8bfdcb
d610cc57
