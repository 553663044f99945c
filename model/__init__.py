"""Tisdale-TRK reference model"""
