# an empty patch, which tries the metal-only ECO stage on the grade's database
