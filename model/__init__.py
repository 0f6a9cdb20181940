"""Reference models of the RFI weight engine slice"""
