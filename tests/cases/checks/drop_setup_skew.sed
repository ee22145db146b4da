# Leaves the setup skew lines out of a clock report
/setup skew$/d
