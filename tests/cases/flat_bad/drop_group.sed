# Bad case for the rebudget table: the earlier run loses the setup row of one group at one instance
/^gram_inputs	u_part0	setup	/d
