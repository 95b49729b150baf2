# Top ECO steps on the frozen database: none has been asked for yet
