"""Reference model, table compiler and case writer of Oligoclase-DFA."""
