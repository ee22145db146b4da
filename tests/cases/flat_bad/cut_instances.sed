# Drops the rows of u_part5 from a session's instance table
/^u_part5 /d
