# hand-off views of each revision
