# Core clock of the 1.2 GHz grade

# Period in ps, which the grade's design files and the other level's constraints also hold
set core_period 833
