"""Oshogbo-RTM reference model"""
