# revision B: ECO on revision A's final database
